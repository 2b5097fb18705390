#!/usr/bin/env python3
# ============================================================================
# hold_classes.py
# Hold buffers by class, and the flavour share by setup slack
# ============================================================================
# Reads the two tables of hold_buffers.tcl and prints: the hold cells by
# class and cell, with the least hold slack of the paths they serve at FF;
# and the standard cells of each flavour by their least setup slack at SS.

import argparse
import collections
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL  {message}")
    print("hold_classes FAIL")
    sys.exit(1)


def rows(path, columns):
    if not path.is_file():
        fail(f"table {path} not found")
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if len(header) != columns:
            fail(f"{path} has {len(header)} columns, not {columns}")
        found = []
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                fail(f"{path}: unparsed line {line.strip()[:80]}")
            found.append(fields)
    if not found:
        fail(f"{path} is empty")
    return found


BINS = [(-1e30, 0, "below 0"), (0, 10, "0 to 10"), (10, 20, "10 to 20"), (20, 30, "20 to 30"),
        (30, 50, "30 to 50"), (50, 100, "50 to 100"), (100, 1e30, "100 and more")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hold", required=True, type=Path)
    parser.add_argument("--vt", required=True, type=Path)
    args = parser.parse_args()

    holds = rows(args.hold, 6)
    by_class = collections.Counter(row[2] for row in holds)
    cells = collections.defaultdict(collections.Counter)
    for row in holds:
        cells[row[2]][row[1]] += 1
    ends = collections.defaultdict(set)
    for row in holds:
        ends[row[2]].add(row[4])
    print(f"== hold cells: {len(holds)}")
    for name, count in by_class.most_common():
        kinds = ", ".join(f"{master} {number}" for master, number in cells[name].most_common())
        print(f"{name:<14} {count:>6}  ends {len(ends[name]):>5}  {kinds}")

    table = rows(args.vt, 5)
    print(f"== flavours by least setup slack at SS (ps), {len(table)} cells; clock cells apart")
    counts = collections.defaultdict(collections.Counter)
    clock = collections.Counter()
    for name, master, flavour, slack, is_clock in table:
        if is_clock == "1":
            clock[flavour] += 1
            continue
        if slack == "-":
            counts[flavour]["unconstrained"] += 1
            continue
        value = float(slack)
        for low, high, label in BINS:
            if low <= value < high:
                counts[flavour][label] += 1
                break
    labels = [label for _, _, label in BINS] + ["unconstrained"]
    print(f"{'flavour':<8} " + " ".join(f"{label:>13}" for label in labels) + f" {'clock':>7} {'share':>7}")
    total = len(table)
    for flavour in ("SL", "L", "R"):
        number = sum(counts[flavour].values()) + clock[flavour]
        print(f"{flavour:<8} " + " ".join(f"{counts[flavour][label]:>13}" for label in labels)
              + f" {clock[flavour]:>7} {100.0 * number / total:6.1f}%")
    print("hold_classes PASS")


if __name__ == "__main__":
    main()
