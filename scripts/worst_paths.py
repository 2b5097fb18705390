#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Worst paths of a sign-off timing report, by unit
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = ("/Y", "/QN", "/Q", "/CON", "/SN", "/GCLK")
ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?")


def unit_of(pin):
    if "/" not in pin:
        return "port"
    return re.sub(r"\[\d+\]$", "", pin.split("/")[0])


def parse(text, source):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        slack_line = next((line for line in lines if "slack (" in line), None)
        if end_line is None or slack_line is None:
            sys.exit(f"FAIL  {source}: a path from {start} has no endpoint or slack line")
        end = end_line.split()[1]
        slack = float(slack_line.split()[0]) * 1000.0

        # The data path runs from the launching register's clock pin (or
        # the input port) to the endpoint's data pin.
        arrival_rows = []
        for line in lines:
            if "data arrival time" in line:
                break
            match = ROW.match(line)
            if match:
                arrival_rows.append(match.group(3))
        launch = 0
        for index, pin in enumerate(arrival_rows):
            if pin.startswith(start + "/") or pin == start:
                launch = index
                break
        data_rows = arrival_rows[launch:]
        levels = sum(1 for pin in data_rows[:-1] if pin.endswith(OUTPUT_PINS) and not pin.startswith(start + "/"))
        group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), "")
        paths.append({"start": start, "end": end, "slack": slack, "levels": levels,
                      "from": unit_of(start), "to": unit_of(end), "group": group})
    return paths


def main():
    parser = argparse.ArgumentParser(description="Lists the worst paths of timing reports.")
    parser.add_argument("reports", nargs="+", type=Path, help="setup.rpt or hold.rpt files")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    for report in args.reports:
        if not report.is_file():
            sys.exit(f"FAIL  {report} not found")
        paths = parse(report.read_text(), report)
        if not paths:
            sys.exit(f"FAIL  {report}: no path found")
        paths.sort(key=lambda path: path["slack"])
        print(f"== {report}")
        print(f"{'slack ps':>9s} {'levels':>6s}  {'from':10s} {'to':10s} start -> end")
        for path in paths[:args.count]:
            print(f"{path['slack']:9.1f} {path['levels']:6d}  {path['from']:10s} {path['to']:10s} "
                  f"{path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
