#!/usr/bin/env python3
# ============================================================================
# paths_by_unit.py
# Worst setup paths grouped by the units they join
# ============================================================================

import argparse
import collections
import json
import re
from pathlib import Path


def unit_of(pin):
    """The top-level instance that holds a pin, or the port."""
    if "/" not in pin:
        return "port"
    if pin.count("/") == 1:
        return "top"
    return re.sub(r"\[\d+\]$", "", pin.split("/")[0])


def main():
    parser = argparse.ArgumentParser(description="Summarises a timer's JSON paths by unit.")
    parser.add_argument("paths", type=Path)
    parser.add_argument("--limit", type=float, default=0.0, help="slack in ps below which a path counts")
    args = parser.parse_args()

    checks = json.loads(args.paths.read_text())["checks"]
    pairs = collections.defaultdict(list)
    for check in checks:
        slack = check["slack"] * 1e12
        if slack >= args.limit:
            continue
        key = (unit_of(check["startpoint"]), unit_of(check["endpoint"]))
        levels = sum(1 for step in check["source_path"] if step["pin"].endswith(("/Y", "/QN", "/Q", "/CON", "/SN")))
        pairs[key].append((slack, levels, check["startpoint"], check["endpoint"]))

    print(f"{'from':14s} {'to':14s} {'ends':>6s} {'worst ps':>9s} {'levels':>6s}  worst path")
    for (start, end), paths in sorted(pairs.items(), key=lambda item: min(item[1])[0]):
        slack, levels, first, last = min(paths)
        print(f"{start:14s} {end:14s} {len(paths):6d} {slack:9.1f} {levels:6d}  {first} -> {last}")
    if not pairs:
        print(f"no endpoint with slack under {args.limit} ps among {len(checks)}")


if __name__ == "__main__":
    main()
