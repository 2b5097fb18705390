#!/usr/bin/env python3
# ============================================================================
# rc_compare.py
# Flow extraction and timing against sign-off's
# ============================================================================

import argparse
import gzip
import math
import os
import re
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    print(f"FAIL  {message}")
    print("rc_compare FAIL")
    sys.exit(1)


def open_text(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

# Total capacitance (fF, coupling included as the file gives it) and the
# sum of the resistors (ohm) of every net.
def read_spef(path):
    names = {}
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    section = None
    net = None
    with open_text(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]) * cap_scale, 0.0, 0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*"):
                if section == "map":
                    fields = line.split()
                    if len(fields) == 2:
                        names[fields[0]] = fields[1]
                    else:
                        section = None
                elif section == "res":
                    section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * res_scale
                    nets[net][2] += 1
    if not nets:
        fail(f"{path} holds no net")
    return nets


# ----------------------------------------------------------------------------
# DEF routing
# ----------------------------------------------------------------------------

ROUTE_TOKEN = re.compile(r"\b(ROUTED|NEW)\s+(\S+)|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|\b((?:VIA|via)\w*)")


# Wire length by layer (um) and via count of every routed net, and which
# nets are clocks.
def read_def_routes(path):
    lengths = defaultdict(lambda: defaultdict(float))
    vias = defaultdict(int)
    clocks = set()
    units = 1000.0
    in_nets = False
    net = None
    layer = None
    last = None
    with open_text(path) as text:
        for line in text:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
                layer = None
            if net is None:
                continue
            if "+ USE CLOCK" in stripped:
                clocks.add(net)
            for token in ROUTE_TOKEN.finditer(stripped):
                if token[1]:
                    layer = token[2]
                    last = None
                elif token[3] is not None:
                    x = last[0] if token[3] == "*" else float(token[3])
                    y = last[1] if token[4] == "*" else float(token[4])
                    if last is not None and layer:
                        lengths[net][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                elif token[5]:
                    vias[net] += 1
            if stripped.endswith(";"):
                net = None
    return lengths, vias, clocks


def main_layer(layer_lengths):
    if not layer_lengths:
        return "none"
    layer, length = max(layer_lengths.items(), key=lambda item: item[1])
    total = sum(layer_lengths.values())
    return layer if length >= 0.6 * total else "mixed"


# ----------------------------------------------------------------------------
# Net comparison
# ----------------------------------------------------------------------------

def quantiles(values):
    values = sorted(values)
    if not values:
        return [math.nan] * 5
    pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return [pick(0.05), pick(0.25), statistics.median(values), pick(0.75), pick(0.95)]


def compare_nets(args):
    flow = read_spef(args.flow)
    signoff = read_spef(args.signoff)
    lengths, vias, clocks = read_def_routes(args.routes) if args.routes else ({}, {}, set())
    common = sorted(set(flow) & set(signoff))
    print(f"nets: flow {len(flow)}, sign-off {len(signoff)}, both {len(common)}")
    if len(common) < 0.95 * len(signoff):
        fail(f"only {len(common)} of {len(signoff)} sign-off nets are in the flow's SPEF")

    groups = defaultdict(lambda: {"cap": [], "res": [], "sum": [0.0, 0.0, 0.0, 0.0], "length": 0.0})
    for net in common:
        flow_cap, flow_res, _ = flow[net]
        signoff_cap, signoff_res, _ = signoff[net]
        if signoff_cap <= 0:
            continue
        kind = "clock" if net in clocks else "signal"
        for key in (kind, f"{kind} {main_layer(lengths.get(net, {}))}"):
            group = groups[key]
            group["cap"].append(flow_cap / signoff_cap)
            if signoff_res > 0 and flow_res > 0:
                group["res"].append(flow_res / signoff_res)
            group["sum"][0] += flow_cap
            group["sum"][1] += signoff_cap
            group["sum"][2] += flow_res
            group["sum"][3] += signoff_res
            group["length"] += sum(lengths.get(net, {}).values())

    print("ratio flow/sign-off; quantiles 5 25 50 75 95 %; totals")
    print(f"{'group':<14} {'nets':>6} {'wire um':>9}  {'C 5%':>5} {'25%':>5} {'50%':>5} {'75%':>5} {'95%':>5}"
          f"  {'R 5%':>5} {'25%':>5} {'50%':>5} {'75%':>5} {'95%':>5}  {'sum C':>6} {'sum R':>6}")
    for key in sorted(groups, key=lambda name: (not name.startswith("signal"), " " in name, name)):
        group = groups[key]
        cap = quantiles(group["cap"])
        res = quantiles(group["res"])
        total_cap = group["sum"][0] / group["sum"][1] if group["sum"][1] else math.nan
        total_res = group["sum"][2] / group["sum"][3] if group["sum"][3] else math.nan
        print(f"{key:<14} {len(group['cap']):>6} {group['length']:>9.0f}  "
              + " ".join(f"{value:5.2f}" for value in cap) + "  "
              + " ".join(f"{value:5.2f}" for value in res) + f"  {total_cap:6.3f} {total_res:6.3f}")

    if args.per_layer:
        per_layer_fit(common, flow, signoff, lengths, vias)

    status = 0
    for key, group in groups.items():
        judged = key in ("signal", "clock") or len(group["cap"]) >= args.group_nets
        if not judged or not group["sum"][1] or not group["sum"][3]:
            continue
        tolerance = args.tolerance if key in ("signal", "clock") else args.group_tolerance
        for index, quantity in ((0, "capacitance"), (2, "resistance")):
            ratio = group["sum"][index] / group["sum"][index + 1]
            if abs(ratio - 1) > tolerance:
                print(f"FAIL  {key} nets: {quantity} ratio {ratio:.3f} is more than {tolerance:.0%} from 1")
                status = 1
    return status


# Least squares of each side's totals on the wire length per layer, with
# the via count as a further term for resistance only, as the estimates
# count them. Prints the values in set_layer_rc's units for the library
# (kohm and fF per um).
def per_layer_fit(common, flow, signoff, lengths, vias):
    try:
        import numpy
    except ImportError:
        fail("numpy is needed for --per-layer")
    used = [layer for layer in LAYERS if sum(lengths.get(net, {}).get(layer, 0) for net in common) > 100]
    rows = []
    targets = []
    for net in common:
        if net not in lengths:
            continue
        rows.append([lengths[net].get(layer, 0.0) for layer in used] + [vias.get(net, 0)])
        targets.append([flow[net][0], signoff[net][0], flow[net][1], signoff[net][1]])
    matrix = numpy.array(rows)
    values = numpy.array(targets)
    cap_fit = numpy.linalg.lstsq(matrix[:, :-1], values[:, :2], rcond=None)[0]
    res_fit = numpy.linalg.lstsq(matrix, values[:, 2:], rcond=None)[0]
    print("fitted per um of wire and per via")
    print(f"{'term':<6} {'C flow':>8} {'C s-o':>8} {'ratio':>6}  {'R flow':>8} {'R s-o':>8} {'ratio':>6}")
    for index, term in enumerate(used + ["via"]):
        cap_flow, cap_signoff = cap_fit[index] if index < len(used) else (math.nan, math.nan)
        res_flow, res_signoff = res_fit[index]
        print(f"{term:<6} {cap_flow:8.4f} {cap_signoff:8.4f} {cap_flow / cap_signoff:6.2f}  "
              f"{res_flow:8.3f} {res_signoff:8.3f} {res_flow / res_signoff:6.2f}")
    for index, layer in enumerate(used):
        print(f"set_layer_rc -layer {layer} -resistance {res_fit[index][1] / 1e3:.4E} -capacitance {cap_fit[index][1]:.4E}")


# ----------------------------------------------------------------------------
# Path comparison
# ----------------------------------------------------------------------------

# Slack tables written by the timing sessions: "worst SIDE WNS TNS" and
# "slack SIDE SLACK END START".
def read_slacks(path):
    worst = {}
    ends = defaultdict(dict)
    with open_text(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "slack":
                ends[fields[1]][fields[3]] = (float(fields[2]), fields[4])
    if not ends:
        fail(f"{path} holds no slack")
    return worst, ends


def compare_paths(args):
    flow_worst, flow_ends = read_slacks(args.flow)
    signoff_worst, signoff_ends = read_slacks(args.signoff)
    side = args.side
    if side not in signoff_ends or side not in flow_ends:
        fail(f"no {side} slacks in both tables")
    worst_ends = sorted(signoff_ends[side], key=lambda end: signoff_ends[side][end][0])[: args.count]
    differences = []
    named = []
    missing = 0
    for end in worst_ends:
        if end not in flow_ends[side]:
            missing += 1
            continue
        differences.append(flow_ends[side][end][0] - signoff_ends[side][end][0])
        named.append((differences[-1], end))
    if missing > args.count // 20:
        fail(f"{missing} of the {args.count} worst ends are not timed with the flow's parasitics")
    mean = statistics.mean(differences)
    largest = max(differences, key=abs)
    spread = statistics.pstdev(differences)
    print(f"{side} paths {len(differences)}: flow minus sign-off slack mean {mean:+.2f} ps, "
          f"largest {largest:+.2f} ps, deviation {spread:.2f} ps")
    print(f"{side} WNS flow {flow_worst[side][0]:+.2f} sign-off {signoff_worst[side][0]:+.2f} ps, "
          f"TNS flow {flow_worst[side][1]:.2f} sign-off {signoff_worst[side][1]:.2f} ps")
    for difference, end in sorted(named, key=lambda item: -abs(item[0]))[: args.show]:
        print(f"  {difference:+7.2f} ps  {signoff_ends[side][end][0]:+8.2f} ps at sign-off  {end}")
    if abs(mean) > args.mean_tolerance or abs(largest) > args.max_tolerance:
        print(f"FAIL  {side} slack differs by more than {args.mean_tolerance} ps on average "
              f"or {args.max_tolerance} ps on a path")
        return 1
    return 0


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

# One corner loaded, the committed SDC read against the built tree, clocks
# propagated, and the SPEF read again after the SDC, because its port
# budgets ask for arrivals before the parasitics are final.
SESSION = r"""
foreach library $::env(RC_LIBS) { read_liberty $library }
foreach lef $::env(RC_LEFS) { read_lef $lef }
read_def $::env(RC_DEF)
read_spef $::env(RC_SPEF)
set ::clock_tree_built 1
set here [pwd]
cd $::env(RC_ROOT)
source $::env(RC_SDC)
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
read_spef $::env(RC_SPEF)
report_parasitic_annotation

set table [open $::env(RC_TABLE) w]
foreach side {max min} {
  puts $table "worst\t$side\t[expr {[sta::worst_slack_cmd $side] * 1e12}]\t[total_negative_slack -$side]"
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $table "slack\t$side\t[expr {[$end slack] * 1e12}]\t[get_full_name [$end pin]]\t[get_full_name [get_property $end startpoint]]"
  }
}
close $table
puts "rc_compare session done"
"""


def run_session(args):
    for path in [args.spef, args.routes, args.sdc] + args.libs + args.lefs:
        if not Path(path).is_file():
            fail(f"{path} not found")
    table = Path(args.table).resolve()
    table.parent.mkdir(parents=True, exist_ok=True)
    script = table.with_suffix(".tcl")
    script.write_text(SESSION)
    environment = dict(os.environ,
                       RC_LIBS=" ".join(str(Path(path).resolve()) for path in args.libs),
                       RC_LEFS=" ".join(str(Path(path).resolve()) for path in args.lefs),
                       RC_DEF=str(Path(args.routes).resolve()), RC_SPEF=str(Path(args.spef).resolve()),
                       RC_SDC=str(Path(args.sdc).resolve()), RC_ROOT=str(Path.cwd()), RC_TABLE=str(table))
    log = table.with_suffix(".log")
    with open(log, "w") as output:
        result = subprocess.run([args.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                env=environment, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    if result.returncode != 0 or "rc_compare session done" not in log.read_text():
        fail(f"timing session with {args.spef} stopped (see {log})")
    print(f"rc_compare session {table.name} written")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flow extraction and timing against sign-off's")
    commands = parser.add_subparsers(dest="command", required=True)

    nets = commands.add_parser("nets", help="net by net, two SPEF files")
    nets.add_argument("--flow", required=True)
    nets.add_argument("--signoff", required=True)
    nets.add_argument("--routes", help="routed DEF, for the layer mix and the clock nets")
    nets.add_argument("--per-layer", action="store_true")
    nets.add_argument("--tolerance", type=float, default=0.03, help="on all signal and all clock nets")
    nets.add_argument("--group-tolerance", type=float, default=0.08, help="on the nets of one main layer")
    nets.add_argument("--group-nets", type=int, default=200, help="smallest group that is judged")

    paths = commands.add_parser("paths", help="path by path, two slack tables")
    paths.add_argument("--flow", required=True)
    paths.add_argument("--signoff", required=True)
    paths.add_argument("--side", choices=["max", "min"], default="max")
    paths.add_argument("--count", type=int, default=200)
    paths.add_argument("--show", type=int, default=0, help="list the ends that differ most")
    paths.add_argument("--mean-tolerance", type=float, default=3.0)
    paths.add_argument("--max-tolerance", type=float, default=8.0)

    session = commands.add_parser("time", help="slack of every end with one SPEF at one corner")
    session.add_argument("--spef", required=True)
    session.add_argument("--routes", required=True, help="routed DEF")
    session.add_argument("--sdc", required=True)
    session.add_argument("--libs", nargs="+", required=True)
    session.add_argument("--lefs", nargs="+", required=True)
    session.add_argument("--table", required=True)
    session.add_argument("--openroad", default="openroad")

    args = parser.parse_args()
    if args.command == "time":
        sys.exit(run_session(args))
    status = compare_nets(args) if args.command == "nets" else compare_paths(args)
    print(f"rc_compare {'PASS' if status == 0 else 'FAIL'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
