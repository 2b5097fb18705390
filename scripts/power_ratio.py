#!/usr/bin/env python3
# ============================================================================
# power_ratio.py
# Idle and quarter-load standard-cell power against full load
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

IDLE_LIMIT_PCT = 15.0
QUARTER_LIMIT_PCT = 40.0
ANNOTATED_PCT = 95.0

# Release 1.3's targets of standard-cell power at SS (specification,
# section Power): 10%, 20% and 15% below release 1.2's 23.19, 3.10 and
# 6.97 mW in the same windows.
TARGET_MW = {"full": 20.87, "idle": 2.48, "quarter": 5.92}

# A target that stays open is listed in signoff/pending under the key
# power_ratio:targets:WINDOW, beside sign-off's own open items (whose keys
# start with the configuration's name): it is printed as OPEN and does not
# fail the check, and a row whose target is met fails it, so that no stale
# row stays.
PENDING_KEY = "power_ratio:targets:"


def fail(message):
    print(f"FAIL  {message}")
    print("power_ratio FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def sections(path):
    if not path.is_file():
        fail(f"power report {path} not found")
    found = {}
    name = None
    for line in path.read_text().splitlines():
        header = re.match(r"^== (\w+)", line)
        if header:
            name = header[1]
            found[name] = []
        elif name:
            found[name].append(line)
    for needed in ("activity", "design", "macros", "end"):
        if needed not in found:
            fail(f"{path} has no '{needed}' section")
    return found


def read_report(path):
    found = sections(path)

    counts = {}
    for line in found["activity"]:
        match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match[1]] = int(match[2])
    if "saif" not in counts or sum(counts.values()) == 0:
        fail(f"{path} gives no SAIF annotation count")
    annotated = 100.0 * counts["saif"] / sum(counts.values())

    total = None
    for line in found["design"]:
        match = re.match(rf"^Total\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", line)
        if match:
            total = float(match[4])
    if total is None:
        fail(f"{path} has no total power")

    macros = {}
    for line in found["macros"]:
        match = re.match(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$", line)
        if match:
            macros[match[5].replace("\\", "")] = float(match[4])
    if not macros:
        fail(f"{path} gives no macro power")
    return annotated, total, macros


# ----------------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--idle", required=True, type=Path, help="power report of the idle window")
parser.add_argument("--quarter", required=True, type=Path, help="power report of the quarter-load window")
parser.add_argument("--full", required=True, type=Path, help="power report of the full-load window")
parser.add_argument("--pending", type=Path, help="the list of open items (signoff/pending)")
arguments = parser.parse_args()

pending = {}
if arguments.pending:
    if not arguments.pending.is_file():
        fail(f"pending list {arguments.pending} not found")
    for line in arguments.pending.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0].startswith(PENDING_KEY):
            pending[fields[0][len(PENDING_KEY):]] = fields[1] if len(fields) > 1 else ""
    unknown = set(pending) - set(TARGET_MW)
    if unknown:
        fail(f"pending rows for unknown windows: {', '.join(sorted(unknown))}")

runs = {"idle": arguments.idle, "quarter": arguments.quarter, "full": arguments.full}
results = {name: read_report(path) for name, path in runs.items()}

macro_names = set(results["full"][2])
for name, (_, _, macros) in results.items():
    if set(macros) != macro_names:
        fail(f"the {name} report lists other macros than the full-load one")

failures = 0
for name, (annotated, _, _) in results.items():
    ok = annotated >= ANNOTATED_PCT
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'}  {name:<8} activity   {annotated:5.1f} % of pins from the simulation  "
          f"limit {ANNOTATED_PCT:.0f} %")

cells = {name: total - sum(macros.values()) for name, (_, total, macros) in results.items()}
if cells["full"] <= 0:
    fail("standard-cell power at full load is not positive")

for name, limit in (("idle", IDLE_LIMIT_PCT), ("quarter", QUARTER_LIMIT_PCT)):
    share = 100.0 * cells[name] / cells["full"]
    ok = share <= limit
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'}  {name:<8} cells      {1e3 * cells[name]:8.4f} mW  "
          f"{share:5.1f} % of full load  limit {limit:.0f} %")

for name in ("full", "idle", "quarter"):
    value = 1e3 * cells[name]
    ok = value <= TARGET_MW[name]
    if ok and name in pending:
        failures += 1
        print(f"FAIL  {name:<8} target     {value:8.4f} mW  met, but listed in the pending list: remove the row")
        continue
    if not ok and name in pending:
        print(f"OPEN  {name:<8} target     {value:8.4f} mW  target at most {TARGET_MW[name]:.2f} mW, "
              f"pending: {pending[name]}")
        continue
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'}  {name:<8} target     {value:8.4f} mW  "
          f"target at most {TARGET_MW[name]:.2f} mW")

total, macros = results["full"][1], results["full"][2]
print(f"note  full     cells      {1e3 * cells['full']:8.4f} mW  total {1e3 * total:.4f} mW, "
      f"macros {1e3 * sum(macros.values()):.4f} mW")
for macro in sorted(macros):
    print(f"note  full     macro      {1e3 * macros[macro]:8.4f} mW  {macro}")

if failures:
    print(f"power_ratio FAIL ({failures} items)")
    sys.exit(1)
print("power_ratio PASS")
