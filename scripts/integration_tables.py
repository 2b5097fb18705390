#!/usr/bin/env python3
# ============================================================================
# integration_tables.py
# Integration tables of mullan_rxe from one layout run
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
import textwrap
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODE_CLOCKS = {"func": ("clk", "ctl_clk"), "shift": ("scan_clk",)}
CHIP_DROP_PCT = 3.0
LOAD_SCALE = 1.25
SIDES = ("west", "south", "east", "north")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"FAIL  {message}")
    print("integration_tables FAIL")
    sys.exit(1)


def need_file(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} not found or empty")
    return path


def figure(figures, name, path):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------

def read_def(path):
    need_file(path)
    layout = {"pins": {}, "components": [], "special": []}
    section = None
    pin = None
    pending_shapes = []
    with path.open() as lines:
        for line in lines:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout["unit"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", text)]
                    layout["die"] = points
                elif re.match(r"^(PINS|COMPONENTS|SPECIALNETS)\s+\d+", text):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                section = None
                continue

            if section == "PINS":
                header = re.match(r"^- (\S+) \+ NET \S+(.*)", text)
                if header:
                    pin = {"name": header[1], "direction": "", "use": "SIGNAL", "shapes": []}
                    direction = re.search(r"DIRECTION (\w+)", header[2])
                    use = re.search(r"USE (\w+)", header[2])
                    pin["direction"] = direction[1] if direction else ""
                    pin["use"] = use[1] if use else "SIGNAL"
                    layout["pins"][pin["name"]] = pin
                    pending_shapes = []
                    continue
                shape = re.match(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if shape:
                    pending_shapes.append((shape[1], *map(int, shape.groups()[1:])))
                    continue
                placed = re.match(r"^\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if placed:
                    if placed[3] != "N":
                        fail(f"{path}: pin {pin['name']} has orientation {placed[3]}, which is not read")
                    x, y = int(placed[1]), int(placed[2])
                    for layer, x1, y1, x2, y2 in pending_shapes:
                        pin["shapes"].append((layer, x + x1, y + y1, x + x2, y + y2))
                    pending_shapes = []
            elif section == "COMPONENTS":
                component = re.match(r"^- (\S+) (\S+) (.*?)\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if component:
                    layout["components"].append((component[1], component[2], "SOURCE DIST" in component[3],
                                                 int(component[4]), int(component[5]), component[6]))
            elif section == "SPECIALNETS":
                net = re.match(r"^- (\S+)", text)
                if net:
                    layout["current_net"] = net[1]
                wire = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) "
                                 r"\( (\S+) (\S+) \)", text)
                if wire:
                    x1, y1 = int(wire[4]), int(wire[5])
                    x2 = x1 if wire[6] == "*" else int(wire[6])
                    y2 = y1 if wire[7] == "*" else int(wire[7])
                    layout["special"].append((layout["current_net"], wire[1], int(wire[2]), wire[3], x1, y1, x2, y2))

    for key in ("unit", "die"):
        if key not in layout:
            fail(f"{path} has no {'UNITS DISTANCE MICRONS' if key == 'unit' else 'DIEAREA'} line")
    for key, what in (("pins", "PINS"), ("components", "COMPONENTS"), ("special", "SPECIALNETS wiring")):
        if not layout[key]:
            fail(f"{path} has no {what}")
    unit = layout["unit"]
    layout["width"] = (layout["die"][2] - layout["die"][0]) / unit
    layout["height"] = (layout["die"][3] - layout["die"][1]) / unit
    return layout


def side_of(shape, layout):
    unit = layout["unit"]
    _, x1, y1, x2, y2 = shape
    width, height = layout["width"] * unit, layout["height"] * unit
    if x1 <= 0:
        return "west"
    if x2 >= width:
        return "east"
    if y1 <= 0:
        return "south"
    if y2 >= height:
        return "north"
    return None


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match[1], int(match[2])) if match else (name, None)


def bit_label(bus, indices):
    if indices == [None]:
        return f"``{bus}``"
    ordered = sorted(indices)
    if ordered == list(range(ordered[0], ordered[-1] + 1)):
        if len(ordered) == 1:
            return f"``{bus}[{ordered[0]}]``"
        return f"``{bus}[{ordered[-1]}:{ordered[0]}]``"
    return f"``{bus}`` ({len(ordered)} bits)"


def pin_map(layout):
    unit = layout["unit"]
    groups = {}
    for pin in layout["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes in the DEF, one is read")
        shape = pin["shapes"][0]
        side = side_of(shape, layout)
        if side is None:
            fail(f"pin {pin['name']} does not touch the outline")
        bus, index = bus_of(pin["name"])
        along = (shape[2], shape[4]) if side in ("west", "east") else (shape[1], shape[3])
        groups.setdefault((bus, side, shape[0], pin["direction"]), []).append((along[0] / unit, along[1] / unit, index))

    rows = []
    for (bus, side, layer, direction), pins in groups.items():
        pins.sort()
        gaps = [b[0] - a[0] for a, b in zip(pins, pins[1:])]
        typical = sorted(gaps)[len(gaps) // 2] if gaps else 0.0
        runs, run = [], [pins[0]]
        for gap, pin in zip(gaps, pins[1:]):
            if gap > max(4 * typical, 2.0):
                runs.append(run)
                run = []
            run.append(pin)
        runs.append(run)
        for run in runs:
            rows.append({"port": bit_label(bus, [pin[2] for pin in run]), "direction": direction.lower(),
                         "side": side, "layer": layer, "start": run[0][0], "end": max(pin[1] for pin in run),
                         "count": len(run)})
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["start"]))
    return rows


def pin_centre(layout, name):
    pin = layout["pins"].get(name)
    if pin is None or not pin["shapes"]:
        fail(f"the DEF has no pin {name}")
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    unit = layout["unit"]
    return layer, (x1 + x2) / 2 / unit, (y1 + y2) / 2 / unit, side_of(pin["shapes"][0], layout)


# ----------------------------------------------------------------------------
# Edges of the layout
# ----------------------------------------------------------------------------

def cell_sizes(lef_dir, masters):
    sizes = {}
    for lef in sorted(lef_dir.glob("*.lef")):
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              lef.read_text(), re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    missing = sorted(set(masters) - set(sizes))
    if missing:
        fail(f"no LEF under {lef_dir} gives the size of {' '.join(missing[:5])}")
    return sizes


def edge_distances(layout, lef_dir):
    unit = layout["unit"]
    width, height = layout["width"], layout["height"]
    masters = {component[1] for component in layout["components"]}
    sizes = cell_sizes(lef_dir, masters)
    nearest = {side: {"logic": math.inf, "fill": math.inf, "macro": math.inf} for side in SIDES}
    for name, master, dist, x, y, orient in layout["components"]:
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x1, y1 = x / unit, y / unit
        x2, y2 = x1 + cell_width, y1 + cell_height
        if master.startswith("fakeram"):
            kind = "macro"
        elif dist or name.startswith(("TAP_", "PHY_", "FILLER_")):
            kind = "fill"
        else:
            kind = "logic"
        for side, distance in (("west", x1), ("east", width - x2), ("south", y1), ("north", height - y2)):
            nearest[side][kind] = min(nearest[side][kind], round(distance, 3))

    power = {side: set() for side in SIDES}
    tolerance = 0.05
    for net, layer, wire_width, shape, x1, y1, x2, y2 in layout["special"]:
        half = wire_width / 2 / unit
        left, right = min(x1, x2) / unit, max(x1, x2) / unit
        bottom, top = min(y1, y2) / unit, max(y1, y2) / unit
        if y1 == y2:
            bottom, top = bottom - half, top + half
        else:
            left, right = left - half, right + half
        reach = {"west": left, "east": width - right, "south": bottom, "north": height - top}
        for side, distance in reach.items():
            if distance <= tolerance:
                power[side].add(layer)
    return nearest, power


def layer_order(name):
    match = re.match(r"M(\d+)", name)
    return int(match[1]) if match else 99


# ----------------------------------------------------------------------------
# Bumps and supply pins
# ----------------------------------------------------------------------------

def bump_grid(layout, config_path, pdn_path):
    need_file(pdn_path)
    pitch_line = re.search(r"^set bump_pitch\s+(" + NUMBER + r")", pdn_path.read_text(), re.M)
    if not pitch_line:
        fail(f"{pdn_path} sets no bump_pitch")
    if float(pitch_line[1]) != floorplan.BUMP_PITCH:
        fail(f"{pdn_path} has a bump pitch of {pitch_line[1]} um and flow/floorplan.py {floorplan.BUMP_PITCH} um")

    need_file(config_path)
    try:
        config = tomllib.loads(config_path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{config_path}: {error}")
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict) or set(sources) != {"VDD", "VSS"}:
        fail(f"{config_path} has no [power] sources for VDD and VSS")

    width, height = layout["width"], layout["height"]
    expected = floorplan.power_sources(width, height)
    for rail in ("VDD", "VSS"):
        given = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources[rail])
        if given != sorted(expected[rail]):
            fail(f"{config_path}: the {rail} sources do not follow the bump grid of the "
                 f"{width:.3f} x {height:.3f} um outline in the DEF")

    unit = layout["unit"]
    straps = {(rail, layer): set() for rail in ("VDD", "VSS") for layer in ("M8", "M9")}
    for net, layer, wire_width, shape, x1, y1, x2, y2 in layout["special"]:
        if (net, layer) in straps and shape == "STRIPE":
            straps[(net, layer)].add(round((x1 if x1 == x2 else y1) / unit, 3))

    grid = {}
    for rail, shift in (("VDD", 0.0), ("VSS", floorplan.BUMP_PITCH / 2)):
        columns = sorted({x for _, x, _ in expected[rail]})
        rows = [y for y in (floorplan.bump_offset(height) + shift + floorplan.BUMP_PITCH * j for j in range(10))
                if y < height - 0.8]
        rows = [round(y, 3) for y in rows]
        for x in columns:
            if x not in straps[(rail, "M9")]:
                fail(f"the {rail} bump column at x = {x} um has no {rail} strap on M9 in the DEF")
        for y in rows:
            if y not in straps[(rail, "M8")]:
                fail(f"the {rail} bump row at y = {y} um has no {rail} strap on M8 in the DEF")
        grid[rail] = {"columns": columns, "rows": rows, "points": len(sources[rail])}
    return grid


def abstract_supply_pins(path, width, height):
    """Supply pin shapes of the hand-off abstract, by rail and layer."""
    need_file(path)
    text = path.read_text()
    found = {}
    for rail in ("VDD", "VSS"):
        match = re.search(rf"^\s*PIN {rail}\s*$(.*?)^\s*END {rail}\s*$", text, re.M | re.S)
        if match is None:
            fail(f"{path} has no supply pin {rail}")
        layer = None
        for line in match.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    fail(f"{path}: a RECT of pin {rail} has no LAYER")
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                entry = found.setdefault((rail, layer), {"count": 0, "sides": set(), "centres": set()})
                entry["count"] += 1
                across = x2 - x1 >= y2 - y1
                entry["sides"].add(f"{'east-west' if across else 'north-south'}, "
                                   f"{(x2 - x1 if across else y2 - y1):.1f} um")
                entry["centres"].add(round((y1 + y2) / 2 if across else (x1 + x2) / 2, 3))
        if not any(key[0] == rail for key in found):
            fail(f"{path}: pin {rail} has no shape")
    return found


# ----------------------------------------------------------------------------
# Clock-tree logs
# ----------------------------------------------------------------------------

def clock_tree(folder):
    results = {}
    for mode, clocks in MODE_CLOCKS.items():
        for corner in CORNERS:
            path = need_file(folder / f"{mode}_{corner}.log")
            text = path.read_text()
            if not re.search(rf"^clock_tree corner {corner} mode {mode}$", text, re.M):
                fail(f"{path} is not the run of mode {mode} at {corner}")
            for clock in clocks:
                insertion = re.search(rf"^(PASS|FAIL)\s+insertion\s+{clock}\s+{corner}\s+({NUMBER}) ps\s+limit\s+"
                                      rf"({NUMBER}) ps\s+\((\d+) sinks, latest (\S+)\)", text, re.M)
                skew = re.search(rf"^(PASS|FAIL)\s+skew\s+{clock}\s+{corner}\s+({NUMBER}) ps\s+limit\s+"
                                 rf"({NUMBER}) ps\s+\(earliest ({NUMBER}) ps at (\S+)\)", text, re.M)
                if not insertion:
                    fail(f"{path} has no insertion line for {clock}")
                if not skew:
                    fail(f"{path} has no skew line for {clock}")
                results[(clock, corner)] = {
                    "mode": mode, "log": path.name, "latest": float(insertion[2]), "limit": float(insertion[3]),
                    "sinks": int(insertion[4]), "latest_pin": insertion[5], "skew": float(skew[2]),
                    "skew_limit": float(skew[3]), "earliest": float(skew[4]), "earliest_pin": skew[5],
                    "status": "PASS" if insertion[1] == skew[1] == "PASS" else "FAIL"}
    return results


def is_macro_pin(name):
    return "/u_macro/" in name


# ----------------------------------------------------------------------------
# Power runs
# ----------------------------------------------------------------------------

def power_report(path):
    need_file(path)
    sections, name = {}, None
    for line in path.read_text().splitlines():
        header = re.match(r"^== (\w+)", line)
        if header:
            name = header[1]
            sections[name] = []
        elif name:
            sections[name].append(line)
    for needed in ("design", "macros", "end"):
        if needed not in sections:
            fail(f"{path} has no '{needed}' section")
    total = None
    for line in sections["design"]:
        match = re.match(rf"^Total\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", line)
        if match:
            total = float(match[4]) * 1e3
    if total is None:
        fail(f"{path} has no total power")
    macros = [float(match[1]) * 1e3 for line in sections["macros"]
              if (match := re.match(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+({NUMBER})\s+\S+\s*$", line))]
    if not macros:
        fail(f"{path} gives no macro power")
    return {"total": total, "macros": sum(macros), "cells": total - sum(macros), "count": len(macros)}


def power_window(path):
    need_file(path)
    match = re.search(rf"window ({NUMBER}) to ({NUMBER}) ns", path.read_text())
    if not match:
        fail(f"{path} gives no window")
    return float(match[1]), float(match[2])


# ----------------------------------------------------------------------------
# Sign-off folder
# ----------------------------------------------------------------------------

def read_signoff(folder):
    path = need_file(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    if not isinstance(report.get("figures"), dict) or not isinstance(report.get("checks"), dict):
        fail(f"{path} has no figures or checks")
    return report, path


def ir_rail(path):
    text = need_file(path).read_text()
    supply = re.search(rf"^Supply voltage\s*:\s*({NUMBER}) V", text, re.M)
    drop = re.search(rf"^Worstcase IR drop\s*:\s*({NUMBER}) V", text, re.M)
    if not supply or not drop:
        fail(f"{path} has no supply voltage or worst-case drop")
    return float(supply[1]), float(drop[1]) * 1e3


def macro_slack(folder):
    worst = {}
    for corner in CORNERS:
        path = need_file(folder / "timing" / "func" / corner / "sta.tsv")
        macro_pins, setup, hold = set(), math.inf, math.inf
        rows = []
        with path.open() as lines:
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "macro_pin":
                    macro_pins.add(fields[1])
                elif fields[0] == "slack" and len(fields) >= 7 and fields[2] in ("setup", "hold"):
                    rows.append((fields[2], float(fields[4]), fields[5], fields[6]))
        if not macro_pins:
            fail(f"{path} lists no macro pin")
        for check, slack, endpoint, startpoint in rows:
            if endpoint in macro_pins or startpoint in macro_pins:
                if check == "setup":
                    setup = min(setup, slack)
                else:
                    hold = min(hold, slack)
        if math.isinf(setup) or math.isinf(hold):
            fail(f"{path} has no setup or hold slack on a macro path")
        worst[corner] = (setup * 1e3, hold * 1e3)
    return worst


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(columns, rows, title=None, wrap=None):
    # Only columns after the first may wrap, as a simple table needs.
    wrap = wrap or {}
    lines_of = []
    for row in rows:
        cells = [textwrap.wrap(str(value), wrap[i]) or [""] if i in wrap else [str(value)]
                 for i, value in enumerate(row)]
        height = max(len(cell) for cell in cells)
        lines_of.append([[cell[line] if line < len(cell) else "" for cell in cells] for line in range(height)])
    widths = [max([len(column)] + [len(line[i]) for row in lines_of for line in row])
              for i, column in enumerate(columns)]
    rule = " ".join("=" * width for width in widths)
    indent = "   " if title else ""
    lines = [f".. table:: {title}", ""] if title else []
    lines.append(indent + rule)
    lines.append(indent + " ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip())
    lines.append(indent + rule)
    for row in lines_of:
        for line in row:
            lines.append(indent + " ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())
    lines.append(indent + rule)
    return "\n".join(lines) + "\n"


def block(name, text):
    return f".. begin {name}\n\n{text.rstrip()}\n\n.. end {name}\n\n"


def um(value, digits=3):
    return f"{value:.{digits}f}"


def distance(value):
    return "none" if math.isinf(value) else f"{value:.3f}"


def display(path):
    try:
        return str(path.resolve().relative_to(Path.cwd()))
    except ValueError:
        return str(path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the integration tables of mullan_rxe from one layout run.")
    parser.add_argument("--run", required=True, help="layout run that the figures come from, e.g. 016")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="routed DEF of the run")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off folder of the run")
    parser.add_argument("--clock-tree", required=True, type=Path, help="folder of the clock-tree check logs")
    parser.add_argument("--power", required=True, type=Path, help="folder of the power runs")
    parser.add_argument("--config", type=Path, default=Path("signoff/mullan_rxe.toml"))
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--pdn", type=Path, default=Path("flow/pdn.tcl"))
    parser.add_argument("--lef-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef")
    parser.add_argument("--abstract", required=True, type=Path, help="hand-off LEF of the run (make views)")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    run = args.run

    # inputs
    report, report_path = read_signoff(args.signoff)
    figures = report["figures"]
    clocks = clock_tree(args.clock_tree)
    power_runs = {}
    for name in ("idle", "quarter", "workload"):
        power_runs[name] = power_report(args.power / f"{name}.power")
        power_runs[name]["window"] = power_window(args.power / f"{name}.window")
    rails = {rail: ir_rail(args.signoff / "ir" / f"{rail}.log") for rail in ("VDD", "VSS")}
    slack = macro_slack(args.signoff)
    if not args.pending.is_file():
        fail(f"{args.pending} not found")
    layout = read_def(args.def_path)
    pins = pin_map(layout)
    grid = bump_grid(layout, args.config, args.pdn)
    supplies = abstract_supply_pins(args.abstract, layout["width"], layout["height"])
    nearest, power_edges = edge_distances(layout, args.lef_dir)

    width, height = layout["width"], layout["height"]
    die_width = figure(figures, "die_width_um", report_path)
    die_height = figure(figures, "die_height_um", report_path)
    if abs(die_width - width) > 1e-3 or abs(die_height - height) > 1e-3:
        fail(f"{report_path} is of a {die_width} x {die_height} um die and the DEF of {width} x {height} um")

    out = []
    out.append(".. " + "=" * 76 + "\n")
    out.append(f".. {args.out.name}\n")
    out.append(".. Generated by make integration-tables, do not edit\n")
    out.append(".. " + "=" * 76 + "\n")
    out.append("..\n")
    out.append(f"   Layout run {run}. Inputs:\n")
    for label, path in (("DEF", args.def_path), ("abstract", args.abstract), ("sign-off", args.signoff),
                        ("clock tree", args.clock_tree),
                        ("power runs", args.power), ("configuration", args.config), ("pending", args.pending)):
        out.append(f"   {label:14s} {display(path)}\n")
    out.append("\n")

    # pin map
    text = (f"The pins of layout run {run} are listed below by side, from its routed DEF. Each row "
            "gives a port or a run of a bus, and its span along the edge from the southwest corner "
            "(y on the west and east sides, x on the south side).\n\n")
    text += table(["port", "dir", "side", "layer", "from (um)", "to (um)", "pins"],
                  [(row["port"], row["direction"], row["side"], row["layer"], um(row["start"]), um(row["end"]),
                    row["count"]) for row in pins], f"Pins of run {run}")
    counts = {side: sum(row["count"] for row in pins if row["side"] == side) for side in SIDES}
    text += (f"\nThe outline of run {run} is {um(width)} x {um(height)} um. The table counts the signal pins "
             "by side.\n\n")
    text += table(["side", "pins", "layers"],
                  [(side, counts[side], ", ".join(sorted({row["layer"] for row in pins if row["side"] == side},
                                                         key=layer_order)) or "none") for side in SIDES],
                  f"Signal pins by side, run {run}")
    out.append(block("pins", text))

    # clock corner
    text = (f"The clock pin and ``ctl_phase`` stand at the southwest corner. Their centres in run {run}, "
            "from the DEF, are listed below.\n\n")
    rows = []
    for name in ("clk", "ctl_phase"):
        layer, x, y, side = pin_centre(layout, name)
        rows.append((f"``{name}``", side, layer, um(x), um(y)))
    text += table(["pin", "side", "layer", "x (um)", "y (um)"], rows, f"Clock corner pins, run {run}")
    out.append(block("clock-pins", text))

    # insertion
    text = (f"The insertion delays below come from the clock-tree check of run {run} "
            "(``make clock-tree``, one log per mode and corner). Latest and earliest are the arrivals at the "
            "last and first sink from the ``clk`` pin, with the routed parasitics. The mean arrival over the "
            "registers is the sign-off's, from which the port budgets count. A figure marked (est.) is at a "
            "macro clock pin and rests on the SRAM model.\n\n")
    rows = []
    for clock in ("clk", "ctl_clk", "scan_clk"):
        for corner in CORNERS:
            entry = clocks[(clock, corner)]
            mean = figure(figures, f"clock_arrival_{clock}_{entry['mode']}_{corner}_ns", report_path) * 1e3
            earliest = f"{entry['earliest']:.1f}" + (" (est.)" if is_macro_pin(entry["earliest_pin"]) else "")
            latest = f"{entry['latest']:.1f}" + (" (est.)" if is_macro_pin(entry["latest_pin"]) else "")
            rows.append((f"``{clock}``", entry["mode"], corner, latest, earliest, f"{entry['skew']:.1f}",
                         f"{mean:.1f}", f"{entry['limit']:.0f} / {entry['skew_limit']:.0f}", entry["sinks"],
                         entry["status"]))
    text += table(["clock", "mode", "corner", "latest (ps)", "earliest (ps)", "skew (ps)", "mean (ps)",
                   "limits (ps)", "sinks", "check"], rows, f"Clock insertion delay, run {run}")
    out.append(block("insertion", text))

    # IR drop
    recorded_mv = figure(figures, "ir_drop_mv", report_path)
    recorded_pct = figure(figures, "ir_drop_pct", report_path)
    worst_rail = max(rails, key=lambda rail: rails[rail][1])
    if abs(rails[worst_rail][1] - recorded_mv) > 0.01:
        fail(f"the ir folder gives {rails[worst_rail][1]:.2f} mV on {worst_rail} and {report_path} "
             f"ir_drop_mv {recorded_mv:.2f} mV")
    supply_volts = rails["VDD"][0]
    if supply_volts <= 0:
        fail(f"{args.signoff / 'ir' / 'VDD.log'} gives no positive supply voltage")
    if abs(100 * recorded_mv / 1e3 / supply_volts - recorded_pct) > 0.01:
        fail(f"{report_path}: ir_drop_pct {recorded_pct:.3f} does not match ir_drop_mv {recorded_mv} mV")
    power_check = report["checks"].get("power", {})
    total_item = next((item["text"] for item in power_check.get("items", []) if item.get("name") == "total"), "")
    condition = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total_item)
    if not condition:
        fail(f"{report_path} does not give the run, mode and corner of its power")
    signoff_power = figure(figures, "power_mw", report_path)
    text = (f"The static drop of run {run} is the sign-off's, at full load ({signoff_power:.1f} mW on "
            f"``{condition[1]}``, {condition[3]}, supply {supply_volts:.2f} V), per rail from the strap points "
            f"under the bumps to the cells. At {LOAD_SCALE} times full load it is {LOAD_SCALE} times as large, "
            f"and the rest of the chip's {CHIP_DROP_PCT:.0f}% is left for the levels above the block. The "
            "drops are estimates, because the macro power that they carry is.\n\n")
    rows = []
    budget = CHIP_DROP_PCT / 100 * supply_volts * 1e3
    for rail in ("VDD", "VSS"):
        drop = rails[rail][1]
        pct = 100 * drop / 1e3 / supply_volts
        rows.append((rail, f"{drop:.2f}", f"{pct:.2f}", f"{LOAD_SCALE * drop:.2f}", f"{LOAD_SCALE * pct:.2f}",
                     f"{budget - LOAD_SCALE * drop:.2f}", f"{CHIP_DROP_PCT - LOAD_SCALE * pct:.2f}"))
    text += table(["rail", "full (mV)", "full (%)", "x1.25 (mV)", "x1.25 (%)", "left (mV)", "left (%)"],
                  rows, f"Static drop of the block, run {run} (estimates)")
    out.append(block("drop", text))

    # bumps
    pitch = floorplan.BUMP_PITCH
    text = (f"The bump pattern that the grid of run {run} expects is given below, relative to the block's "
            f"origin. Each rail's bumps stand {pitch:.0f} um apart in x and y, and every bump is the centre of "
            f"a {floorplan.PAD_UM:.0f} um pad on the rail's M9 strap. Sign-off fed each rail at the points "
            "under these pads only.\n\n")
    rows = []
    for rail in ("VDD", "VSS"):
        entry = grid[rail]
        rows.append((rail, f"{pitch:.0f} x {pitch:.0f}", f"{um(entry['columns'][0])}, {um(entry['rows'][0])}",
                     ", ".join(um(x) for x in entry["columns"]), ", ".join(um(y) for y in entry["rows"]),
                     len(entry["columns"]) * len(entry["rows"])))
    text += table(["rail", "pitch (um)", "first bump (um)", "columns, x (um)", "rows, y (um)", "bumps"],
                  rows, f"Bumps over the block, run {run}")
    half_pad = floorplan.PAD_UM / 2
    reach = {"west": min(grid[rail]["columns"][0] for rail in grid) - half_pad,
             "east": width - max(grid[rail]["columns"][-1] for rail in grid) - half_pad,
             "south": min(grid[rail]["rows"][0] for rail in grid) - half_pad,
             "north": height - max(grid[rail]["rows"][-1] for rail in grid) - half_pad}
    over = [f"{-value:.3f} um beyond the {side} edge" for side, value in reach.items() if value < 0]
    if over:
        text += f"\nThe outermost pads reach {' and '.join(over)}.\n"
    step_x, step_y = math.ceil(width / pitch) * pitch, math.ceil(height / pitch) * pitch
    text += (f"\nThe copies keep the pattern when their origins lie a multiple of {pitch:.0f} um apart. With the "
             f"outline of {um(width)} x {um(height)} um the closest steps are {step_x:.0f} um in x "
             f"({um(step_x - width)} um between copies) and {step_y:.0f} um in y ({um(step_y - height)} um).\n\n")
    text += (f"The supply pins of the abstract of run {run} (``make views``) are listed below. Each is "
             "a strap across the block, and the centres are y for M8 and x for M9.\n\n")
    rows = []
    for rail in ("VDD", "VSS"):
        for layer in ("M8", "M9"):
            entry = supplies.get((rail, layer))
            if entry is None:
                fail(f"the abstract has no {rail} pin on {layer}")
            rows.append((rail, layer, entry["count"], ", ".join(sorted(entry["sides"])),
                         ", ".join(um(value, 1) for value in sorted(entry["centres"]))))
    text += table(["rail", "layer", "straps", "run, length", "centres (um)"], rows,
                  f"Supply pins of the abstract, run {run}")
    others = sorted({layer for rail, layer in supplies if layer not in ("M8", "M9")}, key=layer_order)
    if others:
        text += f"\nThe abstract also has supply shapes on {', '.join(others)}.\n"
    out.append(block("bumps", text.rstrip() + "\n"))

    # edges
    text = (f"The table gives what the layout of run {run} has at each edge, as distances from the outline "
            "in um. Fill counts filler, decap, tap and end cells.\n\n")
    rows = []
    for side in SIDES:
        rows.append((side, counts[side], distance(nearest[side]["logic"]), distance(nearest[side]["fill"]),
                     distance(nearest[side]["macro"]),
                     ", ".join(sorted(power_edges[side], key=layer_order)) or "none"))
    text += table(["side", "signal pins", "logic cell", "fill cell", "macro", "supply wiring at the edge"],
                  rows, f"Layout at the edges, run {run}")
    out.append(block("edges", text))

    # power
    text = (f"The power of run {run} at SS is listed below. The first three rows come from the power runs "
            "(``make power-ratio``) over each window of the testbench. The last is the sign-off's, which "
            "takes its own window and counts each macro at the sign-off figure in addition to its Liberty "
            "power. Macro power is an estimate in every row.\n\n")
    rows = []
    for name, label in (("idle", "idle"), ("quarter", "quarter load"), ("workload", "full load")):
        entry = power_runs[name]
        start, end = entry["window"]
        rows.append((label, f"power runs, {start:.0f} to {end:.0f} ns", f"{entry['cells']:.2f}",
                     f"{entry['macros']:.2f} (est.)", f"{entry['total']:.2f}"))
    signoff_macros = figure(figures, "macro_power_mw", report_path)
    workload_ns = figure(figures, "workload_ns", report_path)
    rows.append(("full load", f"sign-off, {workload_ns:.0f} ns", f"{signoff_power - signoff_macros:.2f}",
                 f"{signoff_macros:.2f} (est.)", f"{signoff_power:.2f}"))
    text += table(["load", "source", "cells (mW)", "macros (mW)", "total (mW)"], rows, f"Power at SS, run {run}")
    out.append(block("power", text))

    # estimates
    text = (f"The figures of run {run} that rest on the SRAM model are listed below. The macros have a "
            "Liberty at the typical corner alone and an abstract without layout, so each is an estimate.\n\n")
    rows = []
    for corner in CORNERS:
        setup, hold = slack[corner]
        rows.append((f"worst setup / hold slack on macro paths, {corner}", f"{setup:+.1f} / {hold:+.1f} ps",
                     "sign-off timing"))
    macro_sinks = [(clock, corner, entry) for (clock, corner), entry in clocks.items()
                   if clock != "scan_clk" and is_macro_pin(entry["earliest_pin"])]
    for clock, corner, entry in macro_sinks:
        rows.append((f"earliest ``{clock}`` arrival, at ``{entry['earliest_pin']}``, {corner}",
                     f"{entry['earliest']:.1f} ps", f"clock-tree log {entry['log']}"))
    rows.append(("macro power, full load, Liberty only", f"{power_runs['workload']['macros']:.2f} mW", "power runs"))
    rows.append(("macro power, full load, with the sign-off figures", f"{signoff_macros:.2f} mW", "sign-off power"))
    for rail in ("VDD", "VSS"):
        rows.append((f"static drop at full load, {rail}", f"{rails[rail][1]:.2f} mV", "sign-off IR"))
    text += table(["figure", "value", "source"], rows, f"Estimates, run {run}")
    out.append(block("estimates", text))

    # limits
    rows = []
    for line in args.pending.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, _, reason = line.strip().partition(" ")
        if not reason.strip():
            fail(f"{args.pending}: entry {name} gives no figure or reason")
        rows.append((f"``{name}``", reason.strip(), "pending list"))
    for name, check in report["checks"].items():
        status = check.get("status")
        if status == "pass":
            continue
        notes = [note for note in check.get("notes", []) if "../" not in note]
        state = "not applicable" if status == "n/a" else f"the check ended {status}"
        rows.append((f"``{name}``", "; ".join([state] + notes), "sign-off"))
    for name in report.get("not_run", []):
        rows.append((f"``{name}``", "not run", "sign-off"))
    if not report.get("release"):
        rows.append(("release", "the sign-off run was not made as a release", "sign-off"))
    text = (f"The limits of run {run} are listed below: the pending list and every sign-off check that did not "
            f"pass. The sign-off verdict of run {run} is {report.get('verdict', 'none')}.\n\n")
    text += table(["item", "figure or state", "source"], rows, f"Known limits, run {run}", wrap={1: 64})
    out.append(block("limits", text))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    staging = args.out.with_suffix(args.out.suffix + ".part")
    staging.write_text("".join(out))
    staging.replace(args.out)
    print(f"integration_tables PASS  {args.out} from run {run}")


if __name__ == "__main__":
    main()
