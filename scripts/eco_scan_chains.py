#!/usr/bin/env python3
# ============================================================================
# eco_scan_chains.py
# Scan chain report without the removed registers
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Writes the base layout's scan chain report "
                                     "without the registers that the patch removes.")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the base layout")
    parser.add_argument("--summary", required=True, help="patch.json of the patch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    removed = set(json.loads(Path(args.summary).read_text()).get("registers_removed", []))
    chains = []
    for line in Path(args.chains).read_text().splitlines():
        header = re.fullmatch(r"chain (\d+) length (\d+)", line)
        if header:
            chains.append((header.group(1), int(header.group(2)), []))
        elif line.strip():
            if not chains:
                sys.exit(f"eco_scan_chains: FAIL flop before the first chain in {args.chains}")
            chains[-1][2].append(line)

    dropped = set()
    lines = []
    for number, length, flops in chains:
        if length != len(flops):
            sys.exit(f"eco_scan_chains: FAIL chain {number} lists {len(flops)} flops, not {length}")
        kept = []
        for flop in flops:
            name = flop.strip().replace("\\", "")
            if name in removed:
                dropped.add(name)
                print(f"eco_scan_chains: {name} leaves chain {number}")
            else:
                kept.append(flop)
        lines.append(f"chain {number} length {len(kept)}")
        lines.extend(kept)

    # A removed register outside every chain is left as it was.
    for name in sorted(removed - dropped):
        print(f"eco_scan_chains: {name} is on no chain")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
