#!/usr/bin/env python3
# ============================================================================
# strip_ports.py
# Copy of a netlist with output ports turned into wires
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist whose named output ports are plain wires.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--top", default="mullan_rxe")
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"module\s+{args.top}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {args.top}")
    names = [name.strip() for name in header[1].split(",")]
    kept = [name for name in names if name not in args.ports]
    if len(kept) != len(names) - len(args.ports):
        sys.exit(f"strip_ports: {' '.join(args.ports)} not all among the ports")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in args.ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?{re.escape(port)}\s*;)", r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
