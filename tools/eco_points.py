#!/usr/bin/env python3
# ============================================================================
# eco_points.py
# Differing points from an eqcheck report
# ============================================================================

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: eco_points.py REPORT.json POINTS.txt [REMOVED.txt [ADDED.txt]]")
    report = json.loads(Path(sys.argv[1]).read_text())
    removed = set(Path(sys.argv[3]).read_text().split()) if len(sys.argv) >= 4 else set()
    added = set(Path(sys.argv[4]).read_text().split()) if len(sys.argv) == 5 else set()
    verdict = report.get("verdict")
    names = set()
    clocks = set()
    if verdict != "EQUIVALENT":
        # Only the sweep of 'search: points' lists every point. A plain
        # search stops at its first differences and can leave some out
        # without marking the list as cut short.
        sweeps = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
        if not sweeps:
            sys.exit(f"eco_points: no list of differing points ({verdict}): {report.get('why')}")
        for sweep in sweeps:
            objects = sweep.get("objects", [])
            if len(objects) != sweep.get("objects_count"):
                sys.exit("eco_points: the report lists only some of the differing points")
            for entry in objects:
                kind, _, point = entry.partition(" ")
                if kind != "differs":
                    sys.exit(f"eco_points: point left undecided: {entry}")
                name, _, pin = point.rpartition(":")
                if pin == "clock":
                    clocks.add(name)
                else:
                    names.add(name)

    # The patch compares clock sources itself, and only data points are
    # patched from the new cones.
    clocks -= removed | added
    if clocks:
        print(f"eco_points: {len(clocks)} registers differ in their clock, left to the patch")

    # A stand-in of a removed register differs by construction. It is
    # deleted by the patch, not patched.
    for name in sorted(names & removed):
        print(f"eco_points: {name} is a removed register, not patched")
    names -= removed

    # Stand-ins of added registers and gates differ too. The patch creates
    # these cells and connects their own cones.
    for name in sorted(names & added):
        print(f"eco_points: {name} is added, created by the patch")
    names -= added
    Path(sys.argv[2]).write_text("".join(f"{name}\n" for name in sorted(names)))
    print(f"eco_points: {verdict}, {len(names)} differing points")


if __name__ == "__main__":
    main()
