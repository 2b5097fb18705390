#!/usr/bin/env python3
# ============================================================================
# gate_enables.py
# Setup slack at the clock gates' enables, by gate width
# ============================================================================
# Counts the registers behind each clock gate of the routed netlist (through
# the buffers of its tree) and reads the setup slack at each gate's ENA pin
# from a timing table of sign-off's (timing/func/SS/sta.tsv). Prints the
# gates by width with their least and median slack, and the worst gates.

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown  # noqa: E402


def fail(message):
    print(f"FAIL  {message}")
    print("gate_enables FAIL")
    sys.exit(1)


def registers_behind(cells):
    loads = collections.defaultdict(list)
    for name, (master, outputs, inputs) in cells.items():
        for net in inputs:
            loads[net].append(name)
    widths = {}
    for name, (master, outputs, inputs) in cells.items():
        if not master.startswith("ICG") or "/u_gate/" in name:
            continue
        count, frontier, seen = 0, list(outputs), set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads[net]:
                load_master = cells[load][0]
                if re.match(r"^(SDF|DFF)", load_master):
                    count += 1
                elif re.match(r"^(BUF|INV|HB)", load_master):
                    frontier.extend(cells[load][1])
        widths[name] = count
    return widths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--table", required=True, type=Path, help="sign-off's timing/func/SS/sta.tsv")
    args = parser.parse_args()

    cells = power_breakdown.read_netlist(args.netlist)
    widths = registers_behind(cells)
    if not widths:
        fail("no bank clock gate in the netlist")
    if not args.table.is_file():
        fail(f"timing table {args.table} not found")
    slack = {}
    for line in args.table.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "max", "setup"] and fields[5].endswith("/ENA"):
            slack[fields[5][:-4]] = 1e3 * float(fields[4])
    missing = [name for name in widths if name not in slack]
    if missing:
        fail(f"{len(missing)} gates have no setup slack in {args.table}, first {missing[0]}")
    groups = collections.defaultdict(list)
    for name, width in widths.items():
        groups["over 32 registers" if width > 32 else "32 registers or fewer"].append(slack[name])
    print(f"{'gates':<24} {'count':>6} {'least ps':>9} {'median ps':>10}")
    for label in ("32 registers or fewer", "over 32 registers"):
        values = groups[label]
        if values:
            print(f"{label:<24} {len(values):>6} {min(values):9.1f} {statistics.median(values):10.1f}")
    print("worst gates:")
    for name in sorted(widths, key=lambda name: slack[name])[:5]:
        print(f"  {name:<48} {widths[name]:>4} registers  {slack[name]:7.1f} ps")
    print("gate_enables PASS")


if __name__ == "__main__":
    main()
