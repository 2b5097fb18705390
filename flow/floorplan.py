#!/usr/bin/env python3
# ============================================================================
# floorplan.py
# Macro row, channels and pins of mullan_rxe
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILISATION = 0.52
ASPECT = 1.4
CHANNEL_UM = 8.0
ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012

# The lower macro of a pair stands two M4 pitches below the upper one.
# Abutted, its top pin (rd_out[0]) lies 48 nm from the upper macro's M4
# obstruction, and every wire onto that pin breaks the 72 nm wide-metal
# spacing.
STACK_GAP = 2 * M4_PITCH

# West to east. A pair stands in one column, the first named on top.
COLUMNS = [["u_key"], ["u_record0"], ["u_record1"], ["u_stage0", "u_stage1"],
           ["u_ghash"], ["u_subkey"], ["u_pdu0", "u_pdu1"], ["u_pdu2"]]

CORNER_PINS = ["clk", "ctl_phase"]
WEST_PINS = ["s_axis_"]
EAST_PINS = ["m_axis_"]
CONTROL_PINS = ["s_axil_", "irq"]
TEST_PINS = ["rst_n", "ctl_rst_n", "test_mode", "scan_en"]
CHAINS = 16


def snap(value, pitch, offset=0.0):
    return round(round((value - offset) / pitch) * pitch + offset, 3)


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def read_lef_macro(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    kind = re.search(r"^\s*CLASS\s+(\w+)", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)]
        pins[name] = rects
    return {"width": float(size[1]), "height": float(size[2]), "class": kind[1], "pins": pins}


def read_netlist(path):
    text = path.read_text()
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    return ports, instances


def config_value(config, name):
    match = re.search(rf"^\s*(?:override\s+)?(?:export\s+)?{name}\s*\??=\s*(.*)$", config, re.M)
    return match[1].strip() if match else None


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def derive_outline(cell_area, macro_area):
    """The core of 1.4:1 that holds cells and macros at 52%."""
    area = (cell_area + macro_area) / UTILISATION
    width = math.sqrt(area * ASPECT)
    height = width / ASPECT
    # Rows: the north edge must put the mirrored macros' M4 pins on track,
    # which holds for a count of rows that is 4 more than a multiple of 8.
    rows = round(height / ROW_HEIGHT)
    rows = min((rows - (rows - 4) % 8, rows - (rows - 4) % 8 + 8), key=lambda n: abs(n - rows))
    height = round(rows * ROW_HEIGHT, 3)
    return snap(area / height, SITE_WIDTH * 4), height, area


def print_derivation(cell_area, macro_area, width, height, area):
    print("Outline derivation")
    print(f"  synthesised cells     {cell_area:10.1f} um2")
    print(f"  macros                {macro_area:10.1f} um2")
    print(f"  at {UTILISATION:.0%} utilisation   {area:10.1f} um2")
    print(f"  at {ASPECT}:1             {math.sqrt(area * ASPECT):10.2f} x {math.sqrt(area / ASPECT):.2f} um")
    print(f"  snapped to rows       {width:10.3f} x {height:.3f} um "
          f"({(cell_area + macro_area) / (width * height):.1%}, {width / height:.3f}:1)")


# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

def place_macros(macros, lefs, width, height):
    """Columns flush with the north edge, each with its channel on the west."""
    placed, channels = [], []
    column_widths = [max(lefs[macros[name]]["width"] for name in column) for column in COLUMNS]
    row_width = sum(column_widths) + CHANNEL_UM * len(COLUMNS)
    if row_width > width:
        sys.exit(f"floorplan: the macro row needs {row_width:.1f} um and the outline has {width:.1f} um")
    x = 0.0
    for column, column_width in zip(COLUMNS, column_widths):
        east_of_last = x
        x = snap(x + CHANNEL_UM + SITE_WIDTH, SITE_WIDTH * 2)
        top = height
        for name in column:
            lef = lefs[macros[name]]
            # MX puts the pins that the LEF has at the top next to the band below.
            y = snap(top - lef["height"], M4_PITCH, 0.024)
            if y + lef["height"] > height + 1e-6:
                y = round(y - M4_PITCH, 3)
            placed.append({"wrapper": name, "instance": macros[name + "/inst"], "cell": macros[name],
                           "x": x, "y": y, "width": lef["width"], "height": lef["height"], "orient": "MX"})
            top = round(y - STACK_GAP, 3)
        channels.append({"west": east_of_last, "east": x, "south": placed[-1]["y"], "north": height})
        x += column_width
    return placed, channels


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def bits(ports, name):
    direction, msb, lsb = ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def spread(names, start, end):
    if not names:
        return []
    pitch = (end - start) / len(names)
    return [(name, start + pitch * (index + 0.5)) for index, name in enumerate(names)]


def place_pins(ports, width, height, band_top):
    def matching(prefixes):
        return [name for name in ports if any(name == p or name.startswith(p) for p in prefixes)]

    pins = []
    west = [bit for name in matching(WEST_PINS) for bit in bits(ports, name)]
    east = [bit for name in matching(EAST_PINS) for bit in bits(ports, name)]
    control = [bit for name in matching(CONTROL_PINS) for bit in bits(ports, name)]
    test = [bit for name in TEST_PINS for bit in bits(ports, name)]
    scan = [[f"scan_in[{chain}]", f"scan_out[{chain}]"] for chain in range(CHAINS)]

    for name, y in spread(west, 4.0, band_top - 4.0):
        pins.append((name, "west", "M4", 0.0, snap(y, M4_PITCH, M4_OFFSET)))
    for name, y in spread(east, 4.0, height - 4.0):
        pins.append((name, "east", "M4", width, snap(y, M4_PITCH, M4_OFFSET)))

    # South edge, west to east: clock corner, resets and test, the first
    # half of the scan chains, control at the centre, the other half.
    centre = width / 2
    control_half = max(35.0, len(control) * 0.3)
    south = [(name, 1.0 + 0.6 * index) for index, name in enumerate(CORNER_PINS)]
    south += spread(test, 4.0, 12.0)
    south += spread([pin for pair in scan[:CHAINS // 2] for pin in pair], 14.0, centre - control_half - 2.0)
    south += spread(control, centre - control_half, centre + control_half)
    south += spread([pin for pair in scan[CHAINS // 2:] for pin in pair], centre + control_half + 2.0, width - 4.0)
    for name, x in south:
        pins.append((name, "south", "M5", snap(x, M5_PITCH, M5_OFFSET), 0.0))

    placed = {pin[0] for pin in pins}
    missing = [bit for name in ports for bit in bits(ports, name) if bit not in placed]
    if missing:
        sys.exit(f"floorplan: ports without a side: {' '.join(missing[:10])}")
    return pins


# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

BUMP_PITCH = 50.0
PAD_UM = 16.0


def bump_offset(length):
    """As in flow/pdn.tcl: the first strap's centre."""
    offset = math.fmod(length, BUMP_PITCH / 2) / 2
    return offset + BUMP_PITCH / 4 if offset < 2.0 else offset


def power_sources(width, height):
    """Points on each M9 strap under the pad of each bump of its rail."""
    sources = {}
    for rail, shift in (("VDD", 0.0), ("VSS", BUMP_PITCH / 2)):
        columns = [x for x in (bump_offset(width) + shift + BUMP_PITCH * i for i in range(10)) if x < width - 0.8]
        rows = [y for y in (bump_offset(height) + shift + BUMP_PITCH * j for j in range(10)) if y < height - 0.8]
        points = []
        for x in columns:
            for y in rows:
                for step in (-PAD_UM / 2, -PAD_UM / 4, 0.0, PAD_UM / 4, PAD_UM / 2):
                    if rows[0] <= y + step <= rows[-1]:
                        points.append(("M9", round(x, 3), round(y + step, 3)))
        sources[rail] = points
    return sources


def sources_toml(sources):
    lines = []
    for rail, points in sources.items():
        lines.append(f"sources.{rail} = [")
        for index in range(0, len(points), 4):
            lines.append("  " + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[index:index + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Tcl
# ----------------------------------------------------------------------------

def macro_tcl(placed, channels, height):
    lines = ["# Generated by flow/floorplan.py", "", "set block [ord::get_db_block]", ""]
    for macro in placed:
        lines.append(f"place_macro -macro_name {{{macro['instance']}}} -location {{{macro['x']:.3f} {macro['y']:.3f}}} "
                     f"-orientation {macro['orient']} -exact")
        lines.append(f"[$block findInst {{{macro['instance']}}}] setPlacementStatus FIRM")
    lines.append("")
    for channel in channels:
        lines.append(f"create_blockage -region {{{channel['west']:.3f} {channel['south']:.3f} "
                     f"{channel['east']:.3f} {channel['north']:.3f}}}")
    return "\n".join(lines) + "\n"


def pin_tcl(pins):
    lines = ["# Generated by flow/floorplan.py", ""]
    for name, side, layer, x, y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Places the macro row and the pins of mullan_rxe.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--outline", help="width and height in um, in place of the configuration's")
    parser.add_argument("--lef-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef")
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist)
    lefs, macros = {}, {}
    for cell, instance in instances:
        lef_path = args.lef_dir / f"{cell}.lef"
        if cell not in lefs and lef_path.exists():
            lefs[cell] = read_lef_macro(lef_path)
        if cell in lefs and lefs[cell]["class"] == "BLOCK":
            name = instance.lstrip("\\")
            wrapper = re.split(r"[/.]", name)[0]
            macros[wrapper] = cell
            macros[wrapper + "/inst"] = name
    wanted = [name for column in COLUMNS for name in column]
    missing = [name for name in wanted if name not in macros]
    if missing:
        sys.exit(f"floorplan: no macro found under {' '.join(missing)}")
    for name in wanted:
        edges = {round(rect[0], 3) for rects in lefs[macros[name]]["pins"].values() for rect in rects}
        if edges != {0.0}:
            sys.exit(f"floorplan: {macros[name]} has signal pins off its west edge")

    cell_sizes = {}
    for lef_path in sorted(args.lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")):
        for cell, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              lef_path.read_text(), re.M | re.S):
            cell_sizes[cell] = float(width) * float(height)
    cell_area = sum(cell_sizes.get(cell, 0.0) for cell, _ in instances)
    macro_area = sum(lefs[macros[name]]["width"] * lefs[macros[name]]["height"] for name in wanted)
    width, height, area = derive_outline(cell_area, macro_area)
    print_derivation(cell_area, macro_area, width, height, area)

    outline = args.outline or " ".join(config_value(args.config.read_text(), "DIE_AREA").split()[2:])
    width, height = map(float, outline.split())
    print(f"Outline in use          {width:.3f} x {height:.3f} um "
          f"({(cell_area + macro_area) / (width * height):.1%} utilisation)")

    placed, channels = place_macros(macros, lefs, width, height)
    band_top = min(macro["y"] for macro in placed)
    pins = place_pins(ports, width, height, band_top)

    args.out.mkdir(parents=True, exist_ok=True)
    write_if_changed(args.out / "macros.tcl", macro_tcl(placed, channels, height))
    write_if_changed(args.out / "pins.tcl", pin_tcl(pins))
    plan = {"width": width, "height": height, "cell_area": cell_area, "macro_area": macro_area,
            "macros": placed, "channels": channels,
            "pins": {name: side for name, side, *_ in pins}}
    write_if_changed(args.out / "plan.json", json.dumps(plan, indent=1) + "\n")
    write_if_changed(args.out / "power_sources.toml", sources_toml(power_sources(width, height)))
    for macro in placed:
        print(f"  {macro['wrapper']:10s} {macro['cell']:16s} at {macro['x']:8.3f} {macro['y']:8.3f} {macro['orient']}")


if __name__ == "__main__":
    main()
