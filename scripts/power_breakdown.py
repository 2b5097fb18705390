#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power of each window by class: clock network, registers, logic, hold
# buffers
# ============================================================================
# Reads the instance tables that power_breakdown.tcl writes (one a window)
# and the routed netlist, and prints one table a window in milliwatts:
#
#   clock network  the trunk's two buffers; tree buffers above the clock
#                  gates; buffers below a gate; the bank clock gates; the
#                  SRAM wrappers' clock gates (u_gate); the registers' clock pins
#                  (each register's clock-pin energy in the SS Liberty
#                  times the toggles of its clock pin in the window's
#                  SAIF, taken out of the register's internal power)
#   registers      the rest of each register's power, by unit
#   logic          combinational cells by unit; a cell whose name carries
#                  no unit takes the unit of the nearest register or SRAM
#                  that its output reaches
#   hold buffers   cells named hold* by the flow's hold repair
#   other          ties, spare cells, port buffers
#
# Unit names are the top's instance names (u_ring, u_hash, ...). The SRAMs
# are left out of every total, as the standard-cell figures leave them out.

import argparse
import collections
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL  {message}")
    print("power_breakdown FAIL")
    sys.exit(1)


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    """Cells with their output nets and input nets."""
    cells = {}
    text = path.read_text()
    for block in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = block.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        outputs, inputs = [], []
        for pin, net in PIN.findall(body):
            net = plain(net)
            if not net:
                continue
            (outputs if pin in OUTPUT_PINS or pin.startswith("rd_out") else inputs).append(net)
        cells[plain(name)] = (master, outputs, inputs)
    if len(cells) < 1000:
        fail(f"{path} gives only {len(cells)} cells")
    return cells


def unit_of_name(name):
    if "/" in name:
        return name.split("/")[0]
    return None


def units_by_reach(cells):
    """Unit of each cell: its own, or that of the nearest register or SRAM
    that its output reaches through logic."""
    drivers = {}
    for name, (master, outputs, inputs) in cells.items():
        for net in outputs:
            drivers[net] = name
    unit = {}
    frontier = collections.deque()
    for name, (master, outputs, inputs) in cells.items():
        own = unit_of_name(name)
        if own and (re.match(r"^(SDF|DFF|ICG)", master) or master.startswith("fakeram")):
            unit[name] = own
            frontier.append(name)
    for name, (master, outputs, inputs) in cells.items():
        own = unit_of_name(name)
        if own and name not in unit:
            unit[name] = own
            frontier.append(name)
    while frontier:
        name = frontier.popleft()
        master = cells[name][0]
        for net in cells[name][2]:
            driver = drivers.get(net)
            if driver is None or driver in unit:
                continue
            if re.match(r"^(SDF|DFF|ICG)", cells[driver][0]):
                continue
            unit[driver] = unit[name]
            frontier.append(driver)
    return unit


def read_table(path):
    if not path.is_file():
        fail(f"instance table {path} not found")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            fail(f"{path} has no instance table header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}: unparsed line {line.strip()[:80]}")
            name, cell, internal, switching, leakage, drives_clock, clock_net = fields
            rows.append((plain(name), cell, float(internal), float(switching), float(leakage),
                         drives_clock == "1", clock_net))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def clock_pin_energy(libraries):
    """Mean energy of one transition at a register's clock pin, in joules,
    for each register cell of the Liberty files."""
    import gzip
    energy = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell \(((?:SDF|DFF)\w+)\)", text):
            name = match[1]
            end = text.find("\n  cell (", match.end())
            block = text[match.end():end if end > 0 else len(text)]
            pin = re.search(r"pin \(CLK\)\s*\{", block)
            if not pin:
                continue
            depth, index = 1, pin.end()
            while depth and index < len(block):
                depth += {"{": 1, "}": -1}.get(block[index], 0)
                index += 1
            pin_block = block[pin.end():index]
            values = []
            for table in re.finditer(r"(rise_power|fall_power)\s*\([^)]*\)\s*\{.*?values\s*\(([^;]*)\);", pin_block, re.S):
                numbers = [float(x) for x in re.findall(r"[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?", table[2])]
                if numbers:
                    values.append(sum(numbers) / len(numbers))
            if values:
                energy[name] = 1e-15 * sum(values) / len(values)
    if not energy:
        fail("no register clock-pin energy in the Liberty files")
    return energy


def clock_toggles(saif, names):
    """Toggle rate (per second) of each register's CLK pin in a window's
    SAIF, by the netlist's instance name."""
    plain_to_old = {new: old for old, new in names.items()}
    rates, current, duration, scale = {}, None, None, 1e-12
    with open(saif) as handle:
        for line in handle:
            instance = re.match(r"^\s*\(INSTANCE (\S+)", line)
            if instance:
                current = instance[1]
                continue
            if duration is None:
                found = re.match(r"^\(DURATION (\d+)\)", line)
                if found:
                    duration = int(found[1])
                found = re.match(r"^\(TIMESCALE 1(ps|ns)\)", line)
                if found:
                    scale = 1e-12 if found[1] == "ps" else 1e-9
                continue
            pin = re.match(r"^\s*\(CLK \(T0.*\(TC (\d+)\)", line)
            if pin and current:
                name = plain(current)
                rates[plain_to_old.get(name, name)] = int(pin[1])
    if not duration:
        fail(f"{saif} gives no duration")
    return {name: count / (duration * scale) for name, count in rates.items()}


def classify(rows, cells, units, gated_nets, energy, toggles):
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    macros = 0.0

    def add(key, internal, switching, leakage, count=1):
        entry = sums[key]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += count

    for name, cell, internal, switching, leakage, drives_clock, clock_net in rows:
        if cell.startswith("fakeram"):
            macros += internal + switching + leakage
            continue
        unit = units.get(name, "top")
        if re.search(r"_trunk_(entry|centre)$", name):
            add(("clock", "trunk"), internal, switching, leakage)
        elif cell.startswith("ICG"):
            wrapper = "/u_gate/" in name
            add(("clock", "SRAM wrapper gates" if wrapper else "bank clock gates"), internal, switching, leakage)
        elif drives_clock:
            below = clock_net_below_gate(name, cells, gated_nets)
            add(("clock", "buffers below gates" if below else "tree buffers"), internal, switching, leakage)
        elif re.match(r"^(SDF|DFF)", cell):
            if cell not in energy or name not in toggles:
                fail(f"no clock-pin energy or toggles for register {name} ({cell})")
            pin_internal = min(internal, energy[cell] * toggles[name])
            add(("clock", "register clock pins"), pin_internal, 0.0, 0.0)
            if name.startswith("spare_"):
                add(("other", "spare cells"), internal - pin_internal, switching, leakage, 1)
            else:
                add(("registers", unit), internal - pin_internal, switching, leakage)
        elif name.startswith("hold"):
            add(("hold buffers", "all"), internal, switching, leakage)
        elif name.startswith("spare_"):
            add(("other", "spare cells"), internal, switching, leakage)
        elif cell.startswith(("TIE", "TAP", "FILL", "DECAP")):
            add(("other", "ties and taps"), internal, switching, leakage)
        elif name.startswith(("input", "output", "scan_in_buffer", "scan_out_buffer")):
            add(("other", "port buffers"), internal, switching, leakage)
        else:
            add(("logic", unit), internal, switching, leakage)
    return sums, macros


def clock_net_below_gate(name, cells, gated_nets):
    """A clock buffer is below a gate when the chain of buffers above it
    starts at a clock gate's output."""
    seen = set()
    while name and name not in seen:
        seen.add(name)
        master, outputs, inputs = cells.get(name, (None, [], []))
        if master is None or not inputs:
            return False
        net = inputs[0]
        if net in gated_nets["gate_outputs"]:
            return True
        name = gated_nets["drivers"].get(net)
        if name is None:
            return False
        if not re.match(r"^(BUF|INV|CKINV|HB)", cells[name][0]):
            return False
    return False


def gate_nets(cells):
    drivers, gate_outputs, macro_clock = {}, set(), set()
    for name, (master, outputs, inputs) in cells.items():
        for net in outputs:
            drivers[net] = name
        if master.startswith("ICG"):
            gate_outputs.update(outputs)
    for name, (master, outputs, inputs) in cells.items():
        if master.startswith("fakeram"):
            macro_clock.update(inputs)
    return {"drivers": drivers, "gate_outputs": gate_outputs, "macro": macro_clock & gate_outputs}


def print_window(label, sums, macros):
    print(f"== window {label} (mW at SS; SRAMs left out: {macros * 1e3:.3f} mW)")
    print(f"{'class':<14} {'part':<24} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    grand = [0.0, 0.0, 0.0]
    order = ["clock", "registers", "logic", "hold buffers", "other"]
    for group in order:
        keys = sorted((key for key in sums if key[0] == group), key=lambda key: key[1])
        subtotal = [0.0, 0.0, 0.0, 0]
        for key in keys:
            internal, switching, leakage, count = sums[key]
            print(f"{group:<14} {key[1]:<24} {count:>6} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
                  f"{leakage * 1e3:9.3f} {(internal + switching + leakage) * 1e3:9.3f}")
            for index in range(4):
                subtotal[index] += sums[key][index]
        if keys:
            print(f"{group:<14} {'(all)':<24} {subtotal[3]:>6} {subtotal[0] * 1e3:9.3f} {subtotal[1] * 1e3:9.3f} "
                  f"{subtotal[2] * 1e3:9.3f} {sum(subtotal[:3]) * 1e3:9.3f}")
            for index in range(3):
                grand[index] += subtotal[index]
    print(f"{'total':<14} {'standard cells':<24} {'':>6} {grand[0] * 1e3:9.3f} {grand[1] * 1e3:9.3f} "
          f"{grand[2] * 1e3:9.3f} {sum(grand) * 1e3:9.3f}")
    return sum(grand)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lib", dest="libs", required=True, action="append", help="an SS Liberty file of the registers")
    parser.add_argument("--names", required=True, type=Path, help="names made plain for the simulation")
    parser.add_argument("tables", nargs="+", help="LABEL=TABLE=SAIF for each window")
    args = parser.parse_args()
    energy = clock_pin_energy(args.libs)
    names = {}
    for line in args.names.read_text().splitlines():
        old, new = line.split(" ")
        names[old] = new

    cells = read_netlist(args.netlist)
    units = units_by_reach(cells)
    gated = gate_nets(cells)
    for item in args.tables:
        if item.count("=") != 2:
            fail(f"table argument {item} is not LABEL=TABLE=SAIF")
        label, path, saif = item.split("=")
        rows = read_table(Path(path))
        toggles = clock_toggles(saif, names)
        missing = [row[0] for row in rows if row[0] not in cells]
        if missing:
            fail(f"{len(missing)} instances of {path} are not in the netlist, first {missing[0]}")
        sums, macros = classify(rows, cells, units, gated, energy, toggles)
        print_window(label, sums, macros)
    print("power_breakdown PASS")


if __name__ == "__main__":
    main()
