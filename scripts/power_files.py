#!/usr/bin/env python3
# ============================================================================
# power_files.py
# Netlist, parasitics and activity windows for power runs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL  {message}")
    print("power_files FAIL")
    sys.exit(1)


def text_of(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} not found")
    return path.read_text()


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# read_saif cannot parse a '/' inside a name, so the flat netlist's escaped
# names (u_ring/g_unit[0].u_round/...) are made plain identifiers in the
# simulated copy. The power run renames the same objects from names.txt.
ESCAPED = re.compile(r"\\(\S+)")
PLAIN = re.compile(r"\b[A-Za-z_][A-Za-z0-9_$]*\b")


def plain_names(netlist):
    taken = set(PLAIN.findall(ESCAPED.sub(" ", netlist)))
    names = {}
    for escaped in sorted(set(ESCAPED.findall(netlist))):
        name = re.sub(r"[^A-Za-z0-9_]", "_", escaped)
        if not re.match(r"[A-Za-z_]", name):
            name = "n_" + name
        candidate = name
        number = 1
        while candidate in taken:
            candidate = f"{name}_{number}"
            number += 1
        taken.add(candidate)
        names[escaped] = candidate
    return names


def rename(arguments):
    netlist = text_of(arguments.netlist)
    names = plain_names(netlist)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    renamed = ESCAPED.sub(lambda match: names[match[1]], netlist)

    # The kit ships models of the RVT cells only. The flavours share logic,
    # so the simulated copy takes the RVT names.
    simulated = re.sub(r"^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)", r"\1R\3", renamed, flags=re.M)
    (out / "netlist_sim.v").write_text(simulated)

    (out / "names.txt").write_text("".join(f"{old} {new}\n" for old, new in names.items()))
    print(f"power_files: {len(names)} escaped names made plain")


# ----------------------------------------------------------------------------
# Activity window
# ----------------------------------------------------------------------------

# A SAIF file counts from time 0. Two runs of the same deterministic
# simulation, one stopped at the window's start and one at its end, give
# the window's own counts by difference.
FIELDS = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG)\s+(\d+)\)")


def window(arguments):
    before = text_of(arguments.before).split("\n")
    after = text_of(arguments.after).split("\n")
    if len(before) != len(after):
        fail("the two SAIF files differ in structure")

    # Only the design's scope is judged. The testbench's own signals, the
    # stop time among them, differ between the two runs.
    scope = arguments.scope.strip("/").split("/")
    stack = []
    depth = 0
    lines = []
    durations = []
    found = False
    for number, (early, late) in enumerate(zip(before, after), 1):
        instance = re.match(r"^\s*\(INSTANCE\s+(\S+)", late)
        if instance:
            stack.append((instance[1], depth))
        depth += late.count("(") - late.count(")")
        path = [name for name, _ in stack]
        inside = path[:len(scope)] == scope
        found = found or inside
        while stack and depth <= stack[-1][1]:
            stack.pop()

        duration = re.match(r"^(\s*\(DURATION\s+)(\d+)(\).*)$", late)
        if duration:
            first = re.match(r"^\s*\(DURATION\s+(\d+)\)", early)
            if not first:
                fail(f"line {number}: DURATION only in {arguments.after}")
            durations.append((int(first[1]), int(duration[2])))
            lines.append(f"{duration[1]}{int(duration[2]) - int(first[1])}{duration[3]}")
            continue
        if not inside:
            lines.append(late)
            continue
        if FIELDS.sub("", early) != FIELDS.sub("", late):
            fail(f"line {number}: the two SAIF files differ in structure")
        counts = dict(FIELDS.findall(early))
        negative = []

        def subtract(match):
            value = int(match[2]) - int(counts[match[1]])
            if value < 0:
                negative.append(match[1])
            return f"({match[1]} {value})"

        lines.append(FIELDS.sub(subtract, late))
        if negative:
            fail(f"line {number}: {', '.join(negative)} falls between the two files")

    if not found:
        fail(f"no instance {arguments.scope} in the SAIF files")
    if len(durations) != 1 or durations[0][1] <= durations[0][0]:
        fail("the SAIF files give no window (DURATION)")
    Path(arguments.out).write_text("\n".join(lines))
    start, end = durations[0]
    print(f"power_files: window of {end - start} time units from {start}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
names_command = commands.add_parser("rename", help="plain names in a netlist for simulation")
names_command.add_argument("--netlist", required=True)
names_command.add_argument("--out", required=True)
window_command = commands.add_parser("window", help="activity between two SAIF files")
window_command.add_argument("--before", required=True)
window_command.add_argument("--after", required=True)
window_command.add_argument("--scope", required=True, help="instance path of the design, with '/'")
window_command.add_argument("--out", required=True)
arguments = parser.parse_args()

if arguments.command == "rename":
    rename(arguments)
else:
    window(arguments)
