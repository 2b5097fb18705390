#!/usr/bin/env python3
# ============================================================================
# check_trunk.py
# Clock trunk layers and rule in a routed DEF
# ============================================================================

"""Fails unless the trunk net is routed, carries its non-default rule, and
runs on the trunk layers. Vias and the short wires that reach the two
buffers' pins may use lower layers, up to --stub of wire on them."""

import argparse
import re
import sys


def net_statement(path, name):
    """The NETS statement of one net, as a single string."""
    in_nets = False
    statement = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not in_nets:
                in_nets = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if statement is None:
                if re.match(r"-\s+%s\s" % re.escape(name), text + " "):
                    statement = text
                    if text.endswith(";"):
                        return statement
                continue
            statement += " " + text
            if text.endswith(";"):
                return statement
    return statement


def wire_lengths(statement):
    """Wire length in DEF units by layer, from the routed segments."""
    lengths = {}
    body = re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\s+", statement, maxsplit=1)
    if len(body) < 2:
        return lengths
    for segment in re.split(r"\bNEW\b", body[1]):
        tokens = segment.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" and previous else int(x_text)
            y = previous[1] if y_text == "*" and previous else int(y_text)
            if previous is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--net", default="clk_trunk")
    parser.add_argument("--layers", default="M6,M7")
    parser.add_argument("--rule", default="clock_trunk_rule")
    parser.add_argument("--stub", type=float, default=5.0, help="most wire off the trunk layers, in um")
    parser.add_argument("--units", type=int, default=None, help="DEF units per um (read from the DEF)")
    args = parser.parse_args()

    units = args.units
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if units is None:
        print(f"FAIL  trunk  no UNITS DISTANCE MICRONS in {args.def_file}")
        return 1

    statement = net_statement(args.def_file, args.net)
    if statement is None:
        print(f"FAIL  trunk  no net {args.net} in {args.def_file}")
        return 1

    failures = 0
    if not re.search(r"\+\s+NONDEFAULTRULE\s+%s\b" % re.escape(args.rule), statement):
        print(f"FAIL  trunk  {args.net} has no NONDEFAULTRULE {args.rule}")
        failures += 1

    lengths = wire_lengths(statement)
    if not lengths:
        print(f"FAIL  trunk  {args.net} has no routed wire")
        return 1
    trunk_layers = set(args.layers.split(","))
    on_trunk = sum(length for layer, length in lengths.items() if layer in trunk_layers) / units
    off_trunk = sum(length for layer, length in lengths.items() if layer not in trunk_layers) / units
    for layer in sorted(lengths):
        print(f"note  trunk  {args.net} {layer:4s} {lengths[layer] / units:8.2f} um")
    verdict = "PASS" if off_trunk <= args.stub and on_trunk > 0 else "FAIL"
    if verdict == "FAIL":
        failures += 1
    print(f"{verdict}  trunk  {args.net} {on_trunk:.2f} um on {args.layers}, {off_trunk:.2f} um elsewhere"
          f"  limit {args.stub:.1f} um")
    print("trunk PASS" if failures == 0 else "trunk FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
