#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan targets held against a placed DEF
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILISATION = (0.505, 0.535)
ASPECT = (1.37, 1.43)
CHANNEL_UM = 7.5
CHAINS = 16
LAYERS = ("M2", "M7")
COLUMNS = [["u_key"], ["u_record0"], ["u_record1"], ["u_stage0", "u_stage1"],
           ["u_ghash"], ["u_subkey"], ["u_pdu0", "u_pdu1"], ["u_pdu2"]]
STACK_GAP = 0.096
SIDES = [("south_west", re.compile(r"^(clk|ctl_phase)$")),
         ("west", re.compile(r"^s_axis_")),
         ("east", re.compile(r"^m_axis_")),
         ("south", re.compile(r"^(s_axil_|irq$|rst_n$|ctl_rst_n$|test_mode$|scan_)"))]
CORNER_UM = 10.0
PASSING = re.compile(r"^(BUF|INV|HB)")
RESET_FLOP = re.compile(r"^DFFASRHQNx1_")
RESET_PINS = ("rst_n", "ctl_rst_n")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            sizes[name] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match[1] if match else ""


def read_def(path):
    text = Path(path).read_text()
    unit = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [int(value) / unit for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if match:
            components[match[1]] = {"master": match[2], "status": place[1] if place else None,
                                    "x": int(place[2]) / unit if place else None,
                                    "y": int(place[3]) / unit if place else None,
                                    "orient": place[4] if place else None}
    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if match:
            pins[match[1].replace("\\", "")] = {"net": match[2], "layer": layer[1] if layer else None,
                                                "x": int(place[1]) / unit if place else None,
                                                "y": int(place[2]) / unit if place else None}
    nets, routed_layers = {}, {}
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            nets[match[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            routed_layers[match[1]] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    rows = [tuple(int(value) / unit for value in match)
            for match in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
    return {"die": die, "components": components, "pins": pins, "nets": nets, "routed": routed_layers, "rows": rows}


def read_netlist(path):
    return re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", Path(path).read_text(), re.M)


def config_value(config, name):
    match = re.search(rf"^\s*(?:override\s+)?(?:export\s+)?{name}\s*\??=\s*(.*)$", config, re.M)
    return match[1].strip() if match else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        self.failures += not passed


def wrapper_of(name):
    return re.split(r"\\?[/.]", name)[0]


def check_outline(report, layout, netlist, sizes):
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    cells = sum(sizes[cell][0] * sizes[cell][1] for cell, _ in netlist if cell in sizes)
    utilisation = cells / (width * height)
    report.check("utilisation at the floorplan", UTILISATION[0] <= utilisation <= UTILISATION[1],
                 f"{utilisation:.1%} of {width:.3f} x {height:.3f} um by the synthesised cells and macros")
    report.check("aspect ratio", ASPECT[0] <= width / height <= ASPECT[1], f"{width / height:.3f}:1")


def check_macros(report, layout, sizes):
    top = layout["die"][3]
    macros = {wrapper_of(name): dict(part, name=name) for name, part in layout["components"].items()
              if sizes.get(part["master"], (0, 0, ""))[2] == "BLOCK"}
    wanted = [name for column in COLUMNS for name in column]
    report.check("macro count", sorted(macros) == sorted(wanted), f"{len(macros)} macros: {' '.join(sorted(macros))}")
    if sorted(macros) != sorted(wanted):
        return macros
    for name in wanted:
        macro = macros[name]
        macro["width"], macro["height"] = sizes[macro["master"]][:2]
        report.check(f"{name} orientation", macro["orient"] == "FS", f"{macro['orient']} (MX is FS in DEF)")
        report.check(f"{name} fixed", macro["status"] in ("FIXED", "FIRM"), str(macro["status"]))
    for column in COLUMNS:
        first = macros[column[0]]
        report.check(f"{column[0]} flush north", abs(first["y"] + first["height"] - top) < 0.002,
                     f"top edge {first['y'] + first['height']:.3f} um, die {top:.3f} um")
        for upper, lower in zip(column, column[1:]):
            stacked = (abs(macros[lower]["x"] - macros[upper]["x"]) < 0.002
                       and abs(macros[lower]["y"] + macros[lower]["height"] + STACK_GAP - macros[upper]["y"]) < 0.002)
            report.check(f"{lower} under {upper}", stacked)
    order = [column[0] for column in sorted(COLUMNS, key=lambda column: macros[column[0]]["x"])]
    report.check("macro order west to east", order == [column[0] for column in COLUMNS], " ".join(order))
    return macros


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


def check_channels(report, layout, sizes, macros, stage):
    cells = []
    for name, part in layout["components"].items():
        size = sizes.get(part["master"])
        if size and size[2] != "BLOCK" and part["x"] is not None:
            cells.append((name, (part["x"], part["y"], part["x"] + size[0], part["y"] + size[1])))
    for column in COLUMNS:
        if column[0] not in macros or "width" not in macros[column[0]]:
            continue
        first, last = macros[column[0]], macros[column[-1]]
        channel = (first["x"] - CHANNEL_UM, last["y"], first["x"], first["y"] + first["height"])
        inside = [name for name, box in cells if overlaps(box, channel)]
        rows = [row for row in layout["rows"]
                if overlaps((row[0], row[1], row[0] + row[2] * row[3], row[1] + 0.27), channel)]
        # Global placement leaves cells overlapping the blockages, which the
        # detailed placer moves out, so cells count from then on.
        judged = inside if stage == "detailed" else []
        report.check(f"channel west of {column[0]}", not judged and not rows and channel[0] >= layout["die"][0] - 1e-6,
                     f"{CHANNEL_UM} um, {len(inside)} cells and {len(rows)} rows inside"
                     + ("" if stage == "detailed" else " (cells judged after detailed placement)"))


def side_of(pin, die):
    x0, y0, x1, y1 = die
    if pin["x"] is None:
        return None
    if abs(pin["x"] - x0) < 0.5:
        return "west"
    if abs(pin["x"] - x1) < 0.5:
        return "east"
    if abs(pin["y"] - y0) < 0.5:
        return "south"
    if abs(pin["y"] - y1) < 0.5:
        return "north"
    return "inside"


def check_pins(report, layout):
    wrong = []
    for name, pin in layout["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        side = side_of(pin, layout["die"])
        target = next((target for target, pattern in SIDES if pattern.search(name)), None)
        if target == "south_west":
            near = pin["x"] is not None and pin["x"] - layout["die"][0] + pin["y"] - layout["die"][1] <= CORNER_UM
            if side not in ("south", "west") or not near:
                wrong.append(f"{name} ({side})")
        elif side != target:
            wrong.append(f"{name} ({side}, wanted {target})")
    report.check("pin sides", not wrong, f"{len(layout['pins'])} pins" + (", wrong: " + " ".join(wrong[:8]) if wrong else ""))


def check_layers(report, layout, config):
    low, high = config_value(config, "MIN_ROUTING_LAYER"), config_value(config, "MAX_ROUTING_LAYER")
    report.check("signal routing layers", (low, high) == LAYERS, f"{low} to {high}")
    top = int(LAYERS[1][1:])
    above = [name for name, pin in layout["pins"].items()
             if name not in ("VDD", "VSS") and pin["layer"] and int(pin["layer"].lstrip("M")) > top]
    wired = [name for name, layers in layout["routed"].items()
             if any(layer.startswith("M") and int(layer[1:]) > top for layer in layers)]
    report.check("nothing signal above M7", not above and not wired, f"{len(above)} pins, {len(wired)} routed nets")


def check_chains(report, layout):
    components, nets = layout["components"], layout["nets"]
    loads = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            loads[(instance, pin)] = net
    flops = {name for name, part in components.items() if part["master"].startswith("SDFH")}
    cleared = {name for name, part in components.items() if RESET_FLOP.match(part["master"])}
    plain = [name for name, part in components.items()
             if re.match(r"DFF|DHL|DLL", part["master"]) and name not in cleared]
    report.check("scan flops only, but for the asynchronous clears", not plain,
                 f"{len(flops)} scan flops, {len(cleared)} with a clear, {len(plain)} others")

    def next_step(net, depth=0):
        """The flop whose SI the net reaches, or the scan output, through buffers."""
        for instance, pin in nets.get(net, []):
            if pin == "SI" and instance in flops:
                return ("flop", instance)
            if instance == "PIN" and pin.replace("\\", "").startswith("scan_out"):
                return ("end", pin.replace("\\", ""))
        for instance, pin in nets.get(net, []):
            if instance != "PIN" and depth < 6 and pin == "A" and PASSING.match(components[instance]["master"]):
                found = next_step(loads.get((instance, "Y")), depth + 1)
                if found:
                    return found
        return None

    def reached_by(net, depth=0):
        """The pins that a net reaches through buffers."""
        reached = []
        for instance, pin in nets.get(net, []):
            if instance == "PIN" or (pin == "Y" and PASSING.match(components[instance]["master"])):
                continue
            if pin == "A" and depth < 6 and PASSING.match(components[instance]["master"]):
                reached += reached_by(loads.get((instance, "Y")), depth + 1)
            else:
                reached.append((instance, pin))
        return reached

    seen, lengths, broken = set(), [], []
    for chain in range(CHAINS):
        start = layout["pins"].get(f"scan_in[{chain}]")
        step = next_step(start["net"]) if start else None
        length = 0
        while step and step[0] == "flop" and step[1] not in seen:
            seen.add(step[1])
            length += 1
            step = next_step(loads.get((step[1], "QN")))
        if not step or step != ("end", f"scan_out[{chain}]"):
            broken.append(f"{chain} ({length} flops, ends {step})")
        lengths.append(length)
    report.check("16 scan chains", not broken and seen == flops,
                 f"lengths {min(lengths)} to {max(lengths)}, {len(seen)} of {len(flops)} flops"
                 + (", broken: " + "; ".join(broken[:4]) if broken else ""))
    report.check("chains balanced", max(lengths) - min(lengths) <= 2, f"{min(lengths)} to {max(lengths)}")

    # Each reset pin clears the two flops of its synchroniser and nothing else.
    stages = {name: reached_by(layout["pins"][name]["net"]) if name in layout["pins"] else [] for name in RESET_PINS}
    synchronisers = all(len(reached) == 2 and all(pin == "RESETN" and instance in cleared for instance, pin in reached)
                        for reached in stages.values())
    wrong = [f"{instance}/{pin}" for reached in stages.values() for instance, pin in reached
             if pin != "RESETN" or instance not in cleared]
    report.check("reset pins reach only their synchronisers", synchronisers,
                 ", ".join(f"{name} clears {len(reached)} pins" for name, reached in stages.items())
                 + (", others: " + " ".join(wrong[:4]) if wrong else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="the synthesised netlist")
    parser.add_argument("--lef", type=Path, action="append", help="LEF files; default the kit's cells and macros")
    parser.add_argument("--stage", choices=["global", "detailed"], default="detailed")
    args = parser.parse_args()

    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = args.lef or sorted(kit.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [kit / "fakeram_256x128.lef",
                                                                            kit / "fakeram_256x64.lef"]
    sizes = lef_sizes(lefs)
    layout = read_def(args.def_file)
    config = args.config.read_text()
    report = Report()
    check_outline(report, layout, read_netlist(args.netlist), sizes)
    macros = check_macros(report, layout, sizes)
    check_channels(report, layout, sizes, macros, args.stage)
    check_pins(report, layout)
    check_layers(report, layout, config)
    check_chains(report, layout)
    print(f"{'FAIL' if report.failures else 'PASS'} floorplan and scan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
