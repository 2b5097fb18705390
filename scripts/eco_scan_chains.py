#!/usr/bin/env python3
# ============================================================================
# eco_scan_chains.py
# Scan chain report after a functional patch
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"eco_scan_chains: FAIL {message}")


def plain(name):
    return name.strip().replace("\\", "")


def escaped(name):
    return re.sub(r"([/\[\]])", r"\\\1", name)


def read_insertions(path):
    """Flops stitched in after a chain flop, as the layout round lists them:
    a line 'after FLOP', then the added flops one an indented line."""
    insertions = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("after "):
            current = plain(line[len("after "):])
            if current in insertions:
                fail(f"{path} inserts twice after {current}")
            insertions[current] = []
        elif line.strip():
            if current is None:
                fail(f"flop before the first 'after' line in {path}")
            insertions[current].append(plain(line))
    return insertions


def main():
    parser = argparse.ArgumentParser(description="Writes the base layout's scan chain report "
                                     "without the registers that the patch removes and with "
                                     "the flops that the layout round stitched in.")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the base layout")
    parser.add_argument("--summary", required=True, help="patch.json of the patch")
    parser.add_argument("--inserted", help="scan_insertions.txt of the layout round")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    summary = json.loads(Path(args.summary).read_text())
    removed = set(summary.get("registers_removed", []))
    added = set(summary.get("registers_added", []))
    insertions = read_insertions(args.inserted) if args.inserted else {}
    if added and not args.inserted:
        fail(f"the patch adds {len(added)} registers and no insertions are given")

    chains = []
    for line in Path(args.chains).read_text().splitlines():
        header = re.fullmatch(r"chain (\d+) length (\d+)", line)
        if header:
            chains.append((header.group(1), int(header.group(2)), []))
        elif line.strip():
            if not chains:
                fail(f"flop before the first chain in {args.chains}")
            chains[-1][2].append(line)

    dropped = set()
    stitched = []
    lines = []
    for number, length, flops in chains:
        if length != len(flops):
            fail(f"chain {number} lists {len(flops)} flops, not {length}")
        kept = []
        for flop in flops:
            name = plain(flop)
            if name in removed:
                dropped.add(name)
                print(f"eco_scan_chains: {name} leaves chain {number}")
            else:
                kept.append(flop)
            for insert in insertions.pop(name, []):
                kept.append(f"  {escaped(insert)}")
                stitched.append(insert)
                print(f"eco_scan_chains: {insert} joins chain {number} after {name}")
        lines.append(f"chain {number} length {len(kept)}")
        lines.extend(kept)

    if insertions:
        fail(f"insertions after flops on no chain: {' '.join(sorted(insertions))}")
    if sorted(stitched) != sorted(added):
        missing = sorted(added - set(stitched))
        extra = sorted(set(stitched) - added)
        fail(f"stitched flops differ from the added registers (missing {missing[:3]}, extra {extra[:3]})")

    # A removed register outside every chain is left as it was.
    for name in sorted(removed - dropped):
        print(f"eco_scan_chains: {name} is on no chain")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
