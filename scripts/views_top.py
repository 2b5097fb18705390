#!/usr/bin/env python3
# ============================================================================
# views_top.py
# Test top that holds one block, from its abstract
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def read_pins(lef, macro):
    pins = {}
    inside = False
    name = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL"}
        elif inside and name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1].lower()
        elif inside and name and words[:1] == ["USE"]:
            pins[name]["use"] = words[1]
    return pins


def main():
    parser = argparse.ArgumentParser(description="Writes a top netlist with one port per signal pin of the block.")
    parser.add_argument("lef", type=Path)
    parser.add_argument("--macro", default="mullan_rxe")
    parser.add_argument("--top", default="mullan_rxe_top")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    pins = read_pins(args.lef, args.macro)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signals:
        sys.exit(f"views_top: {args.lef} has no signal pins on {args.macro}")

    # Buses by base name
    ports = {}
    for name, pin in signals.items():
        if pin["direction"] not in ("input", "output"):
            sys.exit(f"views_top: pin {name} has direction {pin['direction']}")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        port = ports.setdefault(base, {"direction": pin["direction"], "bits": []})
        if port["direction"] != pin["direction"]:
            sys.exit(f"views_top: bus {base} mixes directions")
        if index is not None:
            port["bits"].append(index)

    declarations = []
    for base, port in sorted(ports.items()):
        bits = port["bits"]
        if bits and sorted(bits) != list(range(min(bits), max(bits) + 1)):
            sys.exit(f"views_top: bus {base} has gaps")
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {port['direction']} {width}{base}")
    connections = [f"    .{base}({base})" for base in sorted(ports)]

    text = [f"module {args.top} ("]
    text.append(",\n".join(declarations))
    text.append(");")
    text.append("")
    text.append(f"  {args.macro} {args.instance} (")
    text.append(",\n".join(connections))
    text.append("  );")
    text.append("")
    text.append("endmodule")
    args.output.write_text("\n".join(text) + "\n")
    print(f"views_top: {len(signals)} pins in {len(ports)} ports")


if __name__ == "__main__":
    main()
