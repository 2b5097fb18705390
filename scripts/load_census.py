#!/usr/bin/env python3
# ============================================================================
# load_census.py
# Register loads and the power they cost, by bank
# ============================================================================

import argparse
import collections
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import power_breakdown  # noqa: E402


def fail(message):
    print(f"FAIL  {message}")
    print("load_census FAIL")
    sys.exit(1)


# The breakdown script stops on its own errors with the same two lines.
power_breakdown.fail = fail

PERIOD_PS = 969.7

# Cost of one more bank gate in every window (specification, section 14.3,
# item 2): 0.42 uW inside it and 0.87 uW for its clock pin on the tree.
GATE_COST_W = 1.3e-6

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# First match wins. The name is the register's instance name without its
# bit index and cell suffix, and the bit index is matched apart.
RING_UNIT = r"u_ring/g_unit\[(\d)\]\.u_round/"

BANKS = [
    (RING_UNIT + r"g_column\[\d\]\.g_row\[\d\]\.u_sbox/", None, "u_ring/unit{0}/stage1 state S-box"),
    (RING_UNIT + r"g_key_sbox\[\d\]\.u_sbox/", None, "u_ring/unit{0}/stage1 key S-box"),
    (RING_UNIT + r"key_prefix_1$", None, "u_ring/unit{0}/stage1 key prefix"),
    (RING_UNIT + r"(?:last_1|round_1|tag_1)$", None, "u_ring/unit{0}/stage1 control"),
    (RING_UNIT + r"out_state$", None, "u_ring/unit{0}/out state"),
    (RING_UNIT + r"out_key$", None, "u_ring/unit{0}/out key"),
    (RING_UNIT + r"(?:out_last|out_round|out_tag)$", None, "u_ring/unit{0}/out control"),
    (RING_UNIT + r"(?:valid_1|valid_2)$", None, "u_ring/unit{0}/valid"),
    (r"u_hash/partial$", None, "u_hash/packer partial"),
    (r"u_hash/op_block$", None, "u_hash/packer op block"),
    (r"u_hash/op_(?:conn|kind|load|continue|write)$", None, "u_hash/packer op fields"),
    (r"u_hash/spare_block$", None, "u_hash/packer spare block"),
    (r"u_hash/spare_(?:conn|kind|load|continue|write)$", None, "u_hash/packer spare fields"),
    (r"u_hash/(?:pack_\w+|pointer|length_pending|length_value|stage_pending|stage_write_conn|op_valid|spare_valid)$",
     None, "u_hash/packer control"),
    (r"u_hash/hash$", None, "u_hash/folder hash"),
    (r"u_hash/subkey$", None, "u_hash/folder subkey"),
    (r"u_hash/tag_block$", None, "u_hash/folder tag"),
    (r"u_hash/u_clmul/h_q$", None, "u_hash/clmul h_q"),
    (r"u_hash/u_clmul/x_rest$", None, "u_hash/clmul x_rest"),
    (r"u_hash/u_clmul/accumulator$", None, "u_hash/clmul accumulator"),
    (r"u_hash/u_clmul/", None, "u_hash/clmul control"),
    (r"u_hash/u_results/storage$", None, "u_hash/result FIFO storage"),
    (r"u_hash/u_results/", None, "u_hash/result FIFO control"),
    (r"u_hash/", None, "u_hash/folder control"),
    (r"u_record/staged_(?:key|record0|record1)$", None, "u_record/staged data"),
    (r"u_record/request_(?:key|block)$", None, "u_record/request"),
    (r"u_record/(?:first|count)$", None, "u_record/count"),
    (r"u_record/(?:pointer|available)$", None, "u_record/pointer"),
    (r"u_record/rseq$", (0, 34), "u_record/rseq[34:0]"),
    (r"u_record/rseq$", (35, 63), "u_record/rseq[63:35]"),
    (r"u_record/state$", None, "u_record/state and position[3:0]"),
    (r"u_record/position$", (0, 3), "u_record/state and position[3:0]"),
    (r"u_record/position$", (4, 14), "u_record/position[14:4]"),
    (r"u_context/entry_(?:valid|bad|override|found)$", None, "u_context/entry flags"),
    (r"u_pdu/ahead_(?:count|counted|write|read)$", None, "u_pdu/ahead counters"),
    (r"u_axil/write_(?:word|aligned|data|strobe)$", None, "u_axil/write data"),
    (r"u_axil/", None, "u_axil/(other registers)"),
]

# Registers of these units take one bank a register name; names of fewer
# than NARROW bits share one bank a unit.
NAMED_UNITS = ("u_record", "u_pdu", "u_context", "u_egress")
NARROW = 8

# Banks whose unused loads are operands loaded for a slot whose block does
# not need them; the rest are loads with no valid item behind them.
OPERAND_BANKS = ("out key", "out control", "clmul x_rest", "clmul h_q")

CELL_SUFFIX = re.compile(r"\$_\w+$")
BIT_INDEX = re.compile(r"\[(\d+)\]$")


def split_name(name):
    base = CELL_SUFFIX.sub("", name)
    index = None
    match = BIT_INDEX.search(base)
    if match:
        index = int(match[1])
        base = base[:match.start()]
        while BIT_INDEX.search(base):
            base = BIT_INDEX.sub("", base)
    return base, index


class Banks:
    def __init__(self, register_names):
        self.widths = collections.Counter(split_name(name)[0] for name in register_names)

    def of(self, name):
        base, index = split_name(name)
        for pattern, bits, label in BANKS:
            match = re.match(pattern, base)
            if not match:
                continue
            if bits and (index is None or not bits[0] <= index <= bits[1]):
                continue
            return label.format(*match.groups())
        unit = base.split("/")[0]
        if name.startswith("spare_"):
            return "(spare cells)"
        if unit in NAMED_UNITS:
            if self.widths[base] < NARROW:
                return unit + "/(narrow registers)"
            return unit + "/" + "/".join(base.split("/")[1:])
        return unit + "/(all registers)"


def logic_group(bank):
    """Logic that computes a bank's D inputs, by the stage it belongs to."""
    ring = re.match(r"u_ring/unit(\d)/(stage1|out)", bank)
    if ring:
        stage = "stage-1 logic (S-box first half, key prefix)" if ring[2] == "stage1" \
            else "stage-2 logic (S-box second half, MixColumns, AddRoundKey)"
        return f"u_ring/unit{ring[1]}/{stage}"
    if bank.startswith("u_ring/"):
        return "u_ring/control logic"
    if bank.startswith("u_hash/"):
        part = bank.split("/")[1]
        if part.startswith("packer"):
            return "u_hash/packer logic"
        if part.startswith("clmul"):
            return "u_hash/multiplier logic"
        if part.startswith("result"):
            return "u_hash/result FIFO logic"
        return "u_hash/folder logic"
    return bank.split("/")[0] + "/logic"


# ----------------------------------------------------------------------------
# Netlist and clock tree
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")
OUTPUT_PINS = power_breakdown.OUTPUT_PINS
REGISTER = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")

# The divider gate makes ctl_clk and belongs to the tree, not to a bank.
ROOT_GATES = ("u_clkrst/u_ctl_gate/u_icg",)


def read_netlist(path):
    if not path.is_file():
        fail(f"netlist {path} not found")
    cells = {}
    for master, name, body in INSTANCE.findall(path.read_text()):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            net = power_breakdown.plain(net)
            if net:
                pins[pin] = net
        cells[power_breakdown.plain(name)] = (master, pins)
    if len(cells) < 1000:
        fail(f"{path} gives only {len(cells)} cells")
    return cells


class ClockTree:
    """Gate of each register, buffers behind each gate, and the leaves
    (gates, free registers, macro pins) below each buffer above the gates."""

    def __init__(self, cells):
        self.cells = cells
        drivers = {}
        loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
        self.drivers = drivers
        self.loads = loads
        self.gate_of = {}
        for name, (master, pins) in cells.items():
            if REGISTER.match(master):
                if "CLK" not in pins:
                    fail(f"register {name} has no clock pin")
                self.gate_of[name] = self.source(pins["CLK"])
        self.buffer_gate = {}
        for name, (master, pins) in cells.items():
            if BUFFER.match(master) and name.startswith("clkbuf") and "A" in pins:
                self.buffer_gate[name] = self.source(pins["A"])
        self.leaf_share = self.shares()

    def source(self, net):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master, pins = self.cells[driver]
            if GATE.match(master) and driver in ROOT_GATES:
                net = pins.get("CLK")
                continue
            if GATE.match(master):
                return driver
            if not BUFFER.match(master):
                return None
            net = pins.get("A")
        return None

    def shares(self):
        """For each buffer above the gates: its leaves, each taking an equal
        share of the buffer's power."""
        below = {}

        def leaves(buffer, depth):
            if buffer in below:
                return below[buffer]
            if depth > 64:
                fail(f"clock tree loop at {buffer}")
            found = []
            for pin, net in self.cells[buffer][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                for load, load_pin in self.loads.get(net, []):
                    master = self.cells[load][0]
                    if load in ROOT_GATES and load_pin == "CLK":
                        found.extend(leaves(load, depth + 1))
                    elif GATE.match(master) or REGISTER.match(master) or master.startswith("fakeram"):
                        found.append(load)
                    elif BUFFER.match(master) and load_pin == "A":
                        found.extend(leaves(load, depth + 1))
            below[buffer] = found
            return found

        result = {}
        for name, (master, pins) in self.cells.items():
            if name in ROOT_GATES:
                result[name] = leaves(name, 0)
                continue
            if not BUFFER.match(master):
                continue
            if not (name.startswith("clkbuf") or re.search(r"_trunk_(entry|centre)$", name)):
                continue
            if self.buffer_gate.get(name) is not None:
                continue
            result[name] = leaves(name, 0)
        return result


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

SAIF_INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)")
SAIF_PIN = re.compile(r"^\s*\((CLK|QN|Q|GCLK|ENA) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)")


def read_saif(path, names):
    """Toggles (and time at 1) of the clock, output and enable pins of every
    register and gate, by netlist name, and the window's duration."""
    if not path.is_file():
        fail(f"SAIF {path} not found")
    plain_to_old = {new: old for old, new in names.items()}
    toggles = collections.defaultdict(dict)
    duration = None
    current = None
    with path.open() as handle:
        for line in handle:
            if duration is None:
                found = re.match(r"^\(DURATION (\d+)\)", line)
                if found:
                    duration = int(found[1])
                continue
            instance = SAIF_INSTANCE.match(line)
            if instance:
                current = plain_to_old.get(instance[1], instance[1])
                continue
            pin = SAIF_PIN.match(line)
            if pin and current:
                toggles[current][pin[1]] = int(pin[4])
                toggles[current][pin[1] + "_T1"] = int(pin[3])
    if not duration:
        fail(f"{path} gives no duration")
    if not toggles:
        fail(f"{path} gives no pin activity")
    return toggles, duration


# ----------------------------------------------------------------------------
# RTL census
# ----------------------------------------------------------------------------

CENSUS_LINE = re.compile(r"^CENSUS (\w+) ([^=]+?) ((?:\w+=-?\d+ ?)+)$")
CENSUS_SECTIONS = ("window", "closed", "bank", "inputs", "cycles")


def read_census(path):
    """Lines of the RTL monitor: CENSUS KIND NAME key=value ... A bank that
    the monitor splits by entry prints one line an entry; they are added."""
    if not path.is_file():
        fail(f"census log {path} not found")
    records = collections.defaultdict(dict)
    for line in path.read_text().splitlines():
        if not line.startswith("CENSUS"):
            continue
        match = CENSUS_LINE.match(line)
        if not match:
            fail(f"{path}: unparsed line {line[:100]}")
        kind, name, rest = match.groups()
        entry = records[kind].setdefault(name, {})
        for item in rest.split():
            key, value = item.split("=", 1)
            if key == "cycles" and key in entry:
                continue
            entry[key] = entry.get(key, 0) + int(value)
    for needed in CENSUS_SECTIONS:
        if needed not in records:
            fail(f"{path} has no CENSUS {needed} line (the run stopped early or the monitor is missing)")
    return records


# ----------------------------------------------------------------------------
# One window
# ----------------------------------------------------------------------------

def mw(value):
    return f"{value * 1e3:.3f}"


class Window:
    def __init__(self, label, rows, toggles, duration, census, total, tree, banks, reach, energy):
        self.label = label
        self.cycles = duration / PERIOD_PS
        self.census = census
        self.total = total
        self.bank = collections.defaultdict(lambda: collections.defaultdict(float))
        self.logic = collections.defaultdict(float)
        self.gates = {}
        self.buffers = {}
        self.register_pin = {}
        self.toggles = toggles
        for name, cell, internal, switching, leakage, drives_clock, clock_net in rows:
            if cell.startswith("fakeram"):
                continue
            if REGISTER.match(cell):
                pins = toggles.get(name)
                if pins is None or "CLK" not in pins:
                    fail(f"no activity for register {name} in window {label}")
                if cell not in energy:
                    fail(f"no clock-pin energy for {cell}")
                pin_power = min(internal, energy[cell] * pins["CLK"] / (duration * 1e-12))
                self.register_pin[name] = pin_power
                entry = self.bank[banks.of(name)]
                entry["bits"] += 1
                entry["gated"] += tree.gate_of[name] is not None
                entry["clock_toggles"] += pins["CLK"]
                entry["changes"] += pins.get("QN", pins.get("Q", 0))
                entry["register"] += internal - pin_power + switching + leakage
                entry["register_dynamic"] += internal - pin_power + switching
                entry["pin"] += pin_power
            elif name in ROOT_GATES:
                self.buffers[name] = (internal, switching, leakage)
            elif GATE.match(cell):
                self.gates[name] = (internal, switching, leakage)
            elif drives_clock or name in tree.leaf_share or name in tree.buffer_gate:
                self.buffers[name] = (internal, switching, leakage)
            elif name.startswith(("hold", "spare_", "input", "output", "scan_in_buffer", "scan_out_buffer")):
                continue
            elif cell.startswith(("TIE", "TAP", "FILL", "DECAP")):
                continue
            else:
                owner = reach.get(name, "top/(no register)")
                self.bank[owner]["logic"] += internal + switching + leakage
                self.logic[logic_group(owner)] += internal + switching + leakage
        self.apportion(tree, banks)
        unknown = sorted(bank for bank in census["bank"] if bank not in self.bank)
        if unknown:
            fail(f"monitor banks with no register in the netlist: {', '.join(unknown)}")

    def apportion(self, tree, banks):
        """Gated clock power (the gate's output net and the buffers behind
        it) by the registers behind each gate, and the tree above the gates
        by equal shares of each buffer's leaves."""
        behind = collections.defaultdict(list)
        for register, gate in tree.gate_of.items():
            if gate is not None:
                behind[gate].append(register)
        gate_buffers = collections.defaultdict(float)
        for buffer, gate in tree.buffer_gate.items():
            if gate is not None and buffer in self.buffers:
                gate_buffers[gate] += sum(self.buffers[buffer][:2])
        for gate, registers in behind.items():
            internal, switching, leakage = self.gates.get(gate, (0.0, 0.0, 0.0))
            share = (switching + gate_buffers[gate]) / len(registers)
            for register in registers:
                self.bank[banks.of(register)]["gated_clock"] += share
        self.leaf_power = collections.defaultdict(float)
        for buffer, leaves in tree.leaf_share.items():
            if not leaves or buffer not in self.buffers:
                continue
            share = sum(self.buffers[buffer][:2]) / len(leaves)
            for leaf in leaves:
                self.leaf_power[leaf] += share
        for register, gate in tree.gate_of.items():
            if gate is None:
                self.bank[banks.of(register)]["free_tree"] += self.leaf_power.get(register, 0.0)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

SCOPE = ("u_ring/", "u_hash/", "u_record/", "u_pdu/", "u_context/", "u_egress/", "u_axil/write data")


class Report:
    def __init__(self, tree, banks, expected):
        self.tree = tree
        self.banks = banks
        self.expected = expected
        self.windows = []

    def add(self, window):
        self.windows.append(window)

    def lines(self):
        out = []
        out += self.totals()
        for window in self.windows:
            out += self.bank_table(window)
        out += self.logic_table()
        out += self.free_tree_table()
        out += self.open_gates()
        out += self.inputs_table()
        out += self.savings()
        return out

    def totals(self):
        out = ["## Totals", "", "The standard-cell totals of the split, against the run's figures.", ""]
        out.append("| window | cycles | total mW | expected mW | agrees |")
        out.append("|---|---:|---:|---:|---|")
        for window in self.windows:
            expected = self.expected.get(window.label)
            agrees = "-" if expected is None else ("yes" if abs(window.total * 1e3 - expected) < 0.0015 else "NO")
            expected_text = "-" if expected is None else f"{expected:.3f}"
            out.append(f"| {window.label} | {window.cycles:,.0f} | {window.total * 1e3:.3f} | {expected_text} | {agrees} |")
        out.append("")
        return out

    def bank_table(self, window):
        out = [f"## Banks, window {window.label}", ""]
        out.append("Edges are clock-pin toggles over two per bit, bit-loads edges times bits, changes the "
                   "output toggles, and unused loads the RTL monitor's bit-loads whose value no later "
                   "stage reads. Register mW leaves out the clock pin, which has its own column; gated "
                   "clock mW is the gate's output net and the buffers behind it, shared by the "
                   "registers behind the gate; logic mW is the logic whose nearest register is the bank.")
        out.append("")
        out.append("| bank | bits | on gates | edges | bit-loads | changes | same-value | unused (RTL) "
                   "| register mW | clock-pin mW | gated clock mW | free tree mW | logic mW |")
        out.append("|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|")
        census = window.census["bank"]
        rest = collections.defaultdict(lambda: collections.defaultdict(float))
        for bank in sorted(window.bank):
            entry = window.bank[bank]
            if not entry["bits"] and not bank.startswith(SCOPE):
                continue
            if not bank.startswith(SCOPE):
                unit = bank.split("/")[0]
                for key, value in entry.items():
                    rest[unit][key] += value
                continue
            out.append(self.bank_row(bank, entry, census.get(bank)))
        for unit in sorted(rest):
            out.append(self.bank_row(unit + " (all banks)", rest[unit], None))
        out.append("")
        return out

    @staticmethod
    def bank_row(bank, entry, rtl):
        bits = int(entry["bits"])
        bit_loads = entry["clock_toggles"] / 2.0
        edges = bit_loads / bits if bits else 0.0
        unused = "-" if rtl is None else f"{rtl['unused_bits']:,}"
        return (f"| {bank} | {bits} | {int(entry['gated'])} | {edges:,.0f} | {bit_loads:,.0f} | "
                f"{int(entry['changes']):,} | {bit_loads - entry['changes']:,.0f} | {unused} | "
                f"{mw(entry['register'])} | {mw(entry['pin'])} | {mw(entry['gated_clock'])} | "
                f"{mw(entry['free_tree'])} | {mw(entry['logic'])} |")

    def logic_table(self):
        out = ["## Logic by stage", "",
               "Each combinational cell counts with the nearest register whose D input it reaches "
               "(the breakdown's rule, taken to the bank). A ring unit's stage-1 registers drive its "
               "stage-2 logic, and its output registers drive the next unit's stage-1 logic.", ""]
        out.append("| logic | " + " | ".join(f"{w.label} mW" for w in self.windows) + " |")
        out.append("|---|" + "---:|" * len(self.windows))
        groups = sorted(set().union(*(w.logic for w in self.windows)))
        for group in groups:
            if not group.startswith(("u_ring", "u_hash", "u_record", "u_pdu", "u_context", "u_egress")):
                continue
            out.append(f"| {group} | " + " | ".join(mw(w.logic.get(group, 0.0)) for w in self.windows) + " |")
        out.append("")
        return out

    def free_tree_table(self):
        out = ["## Registers on the free tree", "",
               "Registers whose clock pin no bank gate drives, by register name. Loads are the RTL "
               "enable's cycles where the monitor counts the bank.", ""]
        free = collections.defaultdict(list)
        for register, gate in self.tree.gate_of.items():
            if gate is None and not register.startswith("spare_"):
                free[split_name(register)[0]].append(register)
        out.append("| register | bits | bank | " + " | ".join(f"{w.label} clock-pin + tree mW" for w in self.windows) + " |")
        out.append("|---|---:|---|" + "---:|" * len(self.windows))
        for base in sorted(free):
            registers = free[base]
            values = [sum(window.leaf_power.get(register, 0.0) for register in registers)
                      for window in self.windows]
            bank = self.banks.of(registers[0])
            pins = [sum(self.pin_power(w, r) for r in registers) for w in self.windows]
            out.append(f"| {base} | {len(registers)} | {bank} | "
                       + " | ".join(f"{mw(p)} + {mw(v)}" for p, v in zip(pins, values)) + " |")
        out.append(f"| (all) | {sum(len(r) for r in free.values())} | | " + " | ".join(
            f"{mw(sum(self.pin_power(w, r) for rs in free.values() for r in rs))} + "
            f"{mw(sum(w.leaf_power.get(r, 0.0) for rs in free.values() for r in rs))}" for w in self.windows) + " |")
        out.append("")
        return out

    @staticmethod
    def pin_power(window, register):
        return window.register_pin.get(register, 0.0)

    def open_gates(self):
        out = ["## Gates open in idle", ""]
        idle = self.window("idle")
        if idle is None:
            fail("no idle window given")
        behind = collections.defaultdict(list)
        for register, gate in self.tree.gate_of.items():
            if gate is not None:
                behind[gate].append(register)
        rows = []
        for gate in sorted(idle.gates):
            pins = idle.toggles.get(gate, {})
            if pins.get("GCLK", 0) == 0:
                continue
            registers = behind.get(gate, [])
            banks = sorted(set(self.banks.of(register) for register in registers))
            gate_tree = idle.gates[gate][1] + sum(
                sum(idle.buffers.get(buffer, (0.0, 0.0, 0.0))[:2])
                for buffer, owner in self.tree.buffer_gate.items() if owner == gate)
            pin = sum(idle.register_pin.get(register, 0.0) for register in registers)
            high = pins.get("ENA_T1", 0) / (idle.cycles * PERIOD_PS)
            rows.append(f"| {gate} | {pins['GCLK']:,} | {high:.1%} | {len(registers)} | {', '.join(banks)} | "
                        f"{mw(gate_tree)} | {mw(pin)} |")
        if not rows:
            return out + ["No bank gate opens in the idle window; the ctl_clk divider gate is taken as part of "
                          "the tree.", ""]
        out.append("| gate | GCLK toggles | enable high | registers behind | banks | gate and tree mW | clock pins mW |")
        out.append("|---|---:|---:|---:|---|---:|---:|")
        return out + rows + [""]

    def window(self, label):
        for window in self.windows:
            if window.label == label:
                return window
        return None

    def inputs_table(self):
        out = ["## Logic inputs that change while nothing is loaded", "",
               "A change in a cycle without a load is late-used when the value is loaded later without "
               "a further change, and wasted otherwise.", ""]
        out.append("| inputs | bits | window | load cycles | changes without a load | toggles then "
                   "| late-used | wasted | toggles with a load |")
        out.append("|---|---:|---|---:|---:|---:|---:|---:|---:|")
        for window in self.windows:
            for name, values in sorted(window.census["inputs"].items()):
                out.append(f"| {name} | {values['bits']} | {window.label} | {values['load_cycles']:,} | "
                           f"{values['idle_change_cycles']:,} | {values['idle_toggles']:,} | "
                           f"{values['late_used_toggles']:,} | {values['wasted_toggles']:,} | "
                           f"{values['load_toggles']:,} |")
        out.append("")
        out.append("| cycles | " + " | ".join(w.label for w in self.windows) + " |")
        out.append("|---|" + "---:|" * len(self.windows))
        names = sorted(set().union(*(w.census["cycles"] for w in self.windows)))
        for name in names:
            cells = []
            for window in self.windows:
                values = window.census["cycles"].get(name)
                cells.append("-" if values is None else f"{values['hits']:,} of {values['cycles']:,}")
            out.append(f"| {name} | " + " | ".join(cells) + " |")
        out.append("")
        return out

    # ------------------------------------------------------------------------
    # Savings
    # ------------------------------------------------------------------------

    def savings(self):
        out = ["## Savings derived before layout", ""]
        summary = collections.defaultdict(dict)
        out += self.unused_savings(summary)
        out += self.isolation_savings(summary)
        out += self.free_tree_savings(summary)
        out += self.axil_savings(summary)
        out += self.second_level_savings(summary)
        out.append("### Summary")
        out.append("")
        out.append("| fix | " + " | ".join(f"{w.label} mW" for w in self.windows) + " |")
        out.append("|---|" + "---:|" * len(self.windows))
        for fix in summary:
            out.append(f"| {fix} | " + " | ".join(mw(summary[fix].get(w.label, 0.0)) for w in self.windows) + " |")
        out.append("")
        return out

    def unused_savings(self, summary):
        out = ["### Unused loads", "",
               "An unused load costs one edge of the bank: its clock pins, the register's data-side "
               "power and its share of the gated clock. Saving = unused loads / loads x (register "
               "dynamic + clock-pin + gated clock mW). Logic driven by an unused value that changes is "
               "left out here; the input table above gives where it matters.", ""]
        out.append("| bank | kind | window | loads | unused | share | register dyn + pin + gated clock mW | saving mW |")
        out.append("|---|---|---|---:|---:|---:|---:|---:|")
        for window in self.windows:
            for bank, rtl in sorted(window.census["bank"].items()):
                if rtl["unused"] == 0 or rtl["loads"] == 0 or bank not in window.bank:
                    continue
                entry = window.bank[bank]
                share = rtl["unused"] / rtl["loads"]
                if bank.endswith("FIFO storage") or bank.startswith(("u_context/entry", "u_pdu/ahead_queue")):
                    share = rtl["unused_bits"] / max(1, rtl["loads"] * rtl["bits"] / self.entries(bank))
                cost = entry["register_dynamic"] + entry["pin"] + entry["gated_clock"]
                saving = share * cost
                kind = "operand" if bank.split("/", 1)[1].split("/")[-1] in OPERAND_BANKS \
                    or bank.endswith(OPERAND_BANKS) else "no valid item"
                fix = ("operand registers held in slots with no block" if kind == "operand"
                       else "loads qualified by valid")
                summary[fix][window.label] = summary[fix].get(window.label, 0.0) + saving
                if saving < 0.5e-6:
                    continue
                out.append(f"| {bank} | {kind} | {window.label} | {rtl['loads']:,} | {rtl['unused']:,} | "
                           f"{share:.1%} | {mw(cost)} | {mw(saving)} |")
        out.append("")
        return out

    @staticmethod
    def entries(bank):
        return 4 if bank.endswith("FIFO storage") else 8

    def isolation_savings(self, summary):
        out = ["### Logic inputs held while nothing is loaded", "",
               "The logic behind an input switches in proportion to the input's toggles, so holding "
               "the inputs saves the logic's power times wasted toggles / all toggles. Late-used "
               "toggles are not saved, because the logic switches once either way.", ""]
        pairs = []
        for unit in range(3):
            pairs.append((f"u_ring/unit{unit}/start_state",
                          f"u_ring/unit{unit}/stage-1 logic (S-box first half, key prefix)",
                          f"u_ring/unit{unit}/start_key"))
        out.append("| inputs | logic | window | logic mW | wasted / all toggles | saving mW |")
        out.append("|---|---|---|---:|---:|---:|")
        for window in self.windows:
            inputs = window.census["inputs"]
            for first, logic, second in pairs:
                wasted = inputs[first]["wasted_toggles"] + inputs[second]["wasted_toggles"]
                every = sum(inputs[name]["idle_toggles"] + inputs[name]["load_toggles"] for name in (first, second))
                power = window.logic.get(logic, 0.0)
                saving = power * wasted / every if every else 0.0
                summary["operand registers held in slots with no block"][window.label] = \
                    summary["operand registers held in slots with no block"].get(window.label, 0.0) + saving
                out.append(f"| {first.split('/')[1]} start_state, start_key | {logic} | {window.label} | "
                           f"{mw(power)} | {wasted:,} / {every:,} | {mw(saving)} |")
            for name, bank in (("u_hash/result_push_data", "u_hash/result FIFO storage"),
                               ("u_hash/clmul_ports", "u_hash/clmul x_rest"),
                               ("u_hash/clmul_fold_inputs", "u_hash/clmul accumulator")):
                values = inputs[name]
                every = values["idle_toggles"] + values["load_toggles"]
                power = window.bank[bank]["logic"] if bank in window.bank else 0.0
                saving = power * values["wasted_toggles"] / every if every else 0.0
                summary["operand registers held in slots with no block"][window.label] = \
                    summary["operand registers held in slots with no block"].get(window.label, 0.0) + saving
                out.append(f"| {name} | logic of {bank} | {window.label} | {mw(power)} | "
                           f"{values['wasted_toggles']:,} / {every:,} | {mw(saving)} |")
        out.append("")
        return out

    # Free-tree banks with an enable, the enable made of registers that
    # covers the present one, and the entries that share the bank's name.
    EARLY = (
        ("u_record/data", "u_record/gate_valid or beat_valid", 1),
        ("u_record/count", "u_record/gate_valid or beat_valid", 1),
        ("u_record/pointer", "u_record/gate_valid or beat_valid", 1),
        ("u_record/rseq[34:0]", "u_record/gate_valid or beat_valid", 1),
        ("u_record/aux", "u_record/gate_valid or beat_valid", 1),
        ("u_record/remain", "u_record/gate_valid or beat_valid", 1),
        ("u_record/state and position[3:0]", "u_record/gate_valid or beat_valid", 1),
        ("u_context/entry_conn", "u_context/gate_valid and gate_first", 8),
        ("u_context/entry_count", "u_context/first waiting or seg_done", 8),
        ("u_pdu/ahead_queue", "u_context/gate_valid and gate_first", 8),
        ("u_pdu/ahead counters", "u_pdu/ahead push or segment begin", 1),
    )

    def free_tree_savings(self, summary):
        out = ["### Free-tree registers gated", "",
               "A free-tree bank that gets a gate on an enable made of registers, which covers its "
               "present enable, stops its clock pins and its share of the tree in the cycles where "
               "that enable is low, and adds one gate an entry and 128 bits at 1.3 uW. Saving = "
               "(clock-pin + free tree mW) x (1 - enable cycles / cycles) - gates x 1.3 uW. The "
               "per-entry banks take the enable of any entry, an upper bound on each one's.", ""]
        out.append("| bank | free bits | early enable | window | enable cycles | clock-pin + tree mW | gates | saving mW |")
        out.append("|---|---:|---|---|---:|---:|---:|---:|")
        for window in self.windows:
            for bank, counter, entries in self.EARLY:
                registers = [register for register, gate in self.tree.gate_of.items()
                             if gate is None and self.banks.of(register) == bank]
                if not registers:
                    continue
                values = window.census["cycles"].get(counter)
                if values is None:
                    fail(f"no CENSUS cycles line {counter} in window {window.label}")
                pin = sum(window.register_pin.get(register, 0.0) for register in registers)
                tree = sum(window.leaf_power.get(register, 0.0) for register in registers)
                duty = values["hits"] / values["cycles"]
                gates = entries * math.ceil(len(registers) / entries / 128)
                saving = (pin + tree) * (1.0 - duty) - gates * GATE_COST_W
                key = "enables a cycle early for the free-tree registers"
                summary[key][window.label] = summary[key].get(window.label, 0.0) + saving
                out.append(f"| {bank} | {len(registers)} | {counter} | {window.label} | "
                           f"{values['hits']:,} of {values['cycles']:,} | {mw(pin + tree)} | {gates} | {mw(saving)} |")
        out.append("")
        return out

    def axil_savings(self, summary):
        out = ["### Control-port write data gated", "",
               "The write data hangs on the ctl_clk tree behind the divider gate only, so it is "
               "clocked at every ctl_clk edge, in idle too. A gate of its own on the write enable "
               "(write_ready, a register that is high in the cycle of every write) saves its clock "
               "pins and their share of the ctl_clk tree in every other ctl_clk cycle, less one gate.", ""]
        registers = [register for register, gate in self.tree.gate_of.items()
                     if gate is None and self.banks.of(register) == "u_axil/write data"]
        if not registers:
            fail("the control port's write data is not on the free tree")
        out.append("| window | bits | write_ready cycles | ctl_clk cycles | clock-pin + tree mW | saving mW |")
        out.append("|---|---:|---:|---:|---:|---:|")
        for window in self.windows:
            pin = sum(window.register_pin.get(register, 0.0) for register in registers)
            tree = sum(window.leaf_power.get(register, 0.0) for register in registers)
            writes = window.census["cycles"]["u_axil/write_ready"]["hits"]
            cycles = window.census["cycles"]["u_axil/write_ready"]["cycles"]
            saving = (pin + tree) * (1.0 - writes / cycles) - GATE_COST_W
            summary["control-port write data gate closed in idle"][window.label] = saving
            out.append(f"| {window.label} | {len(registers)} | {writes} | {cycles:,} | {mw(pin + tree)} | {mw(saving)} |")
        out.append("")
        return out

    def second_level_savings(self, summary):
        out = ["### Second gating level over the ring and GHASH", "",
               "A gate above all bank gates of a unit stops, in the cycles where its enable is low, "
               "the clock pins of those gates (their internal power in idle, where they are all "
               "closed) and the buffers above them that serve them, by their share of each "
               "buffer's leaves. The enable is made of registers: for the ring the tracker's "
               "request_valid and every unit's valid_1 and valid_2, for GHASH a beat waiting, a "
               "segment in the packer, an operation, a fetch, a fold or a tag in flight. The cycles "
               "in which the unit loads nothing at all are given beside it. Saving = (gates' idle "
               "internal + tree share) x enable-low cycles / cycles - one gate at 1.3 uW.", ""]
        idle = self.window("idle")
        out.append("| unit | window | gates | gates' idle internal mW | tree share mW | no load at all "
                   "| enable low | saving mW |")
        out.append("|---|---|---:|---:|---:|---:|---:|---:|")
        for unit, exact, early in (("u_ring", "u_ring/no_load", "u_ring/no_request_or_block"),
                                   ("u_hash", "u_hash/no_load", "u_hash/no_beat_or_work")):
            gates = [gate for gate in idle.gates if gate.startswith(unit + "/")]
            internal = sum(idle.gates[gate][0] for gate in gates)
            for window in self.windows:
                tree = sum(window.leaf_power.get(gate, 0.0) for gate in gates)
                quiet = window.census["cycles"].get(exact)
                low = window.census["cycles"].get(early)
                if quiet is None or low is None:
                    fail(f"no CENSUS cycles lines {exact} and {early} in window {window.label}")
                saving = max(0.0, (internal + tree) * low["hits"] / low["cycles"] - GATE_COST_W)
                key = "second gating level over ring and GHASH"
                summary[key][window.label] = summary[key].get(window.label, 0.0) + saving
                out.append(f"| {unit} | {window.label} | {len(gates)} | {mw(internal)} | {mw(tree)} | "
                           f"{quiet['hits']:,} of {quiet['cycles']:,} | {low['hits']:,} of {low['cycles']:,} | "
                           f"{mw(saving)} |")
        out.append("")
        return out


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

def bank_by_reach(cells, banks):
    """Bank of each cell: a register's own, or that of the nearest register
    whose D input its output reaches through logic."""
    drivers = {}
    for name, (master, outputs, inputs) in cells.items():
        for net in outputs:
            drivers[net] = name
    owner = {}
    frontier = collections.deque()
    for name, (master, outputs, inputs) in cells.items():
        if REGISTER.match(master):
            owner[name] = banks.of(name)
            frontier.append(name)
        elif GATE.match(master) or master.startswith("fakeram"):
            owner[name] = name.split("/")[0] + "/(gates and macros)"
            frontier.append(name)
    while frontier:
        name = frontier.popleft()
        for net in cells[name][2]:
            driver = drivers.get(net)
            if driver is None or driver in owner:
                continue
            if REGISTER.match(cells[driver][0]) or GATE.match(cells[driver][0]):
                continue
            owner[driver] = owner[name]
            frontier.append(driver)
    return owner


def main():
    parser = argparse.ArgumentParser(description="Register loads and power by bank")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--names", required=True, type=Path)
    parser.add_argument("--lib", dest="libs", required=True, action="append")
    parser.add_argument("--expect", action="append", default=[], help="LABEL=MW, the run's standard-cell total")
    parser.add_argument("--out", required=True, type=Path, help="tables in Markdown")
    parser.add_argument("windows", nargs="+", help="LABEL=TABLE=SAIF=CENSUS for each window")
    args = parser.parse_args()

    names = {}
    if not args.names.is_file():
        fail(f"names file {args.names} not found")
    for line in args.names.read_text().splitlines():
        parts = line.split(" ")
        if len(parts) != 2:
            fail(f"{args.names}: unparsed line {line[:80]}")
        names[parts[0]] = parts[1]
    expected = {}
    for item in args.expect:
        label, _, value = item.partition("=")
        if not re.fullmatch(r"\d+(\.\d+)?", value):
            fail(f"--expect {item} is not LABEL=MW")
        expected[label] = float(value)

    energy = power_breakdown.clock_pin_energy(args.libs)
    cells = read_netlist(args.netlist)
    tree = ClockTree(cells)
    banks = Banks(tree.gate_of)
    plain_cells = power_breakdown.read_netlist(args.netlist)
    units = power_breakdown.units_by_reach(plain_cells)
    gated = power_breakdown.gate_nets(plain_cells)
    reach = bank_by_reach(plain_cells, banks)

    report = Report(tree, banks, expected)
    for item in args.windows:
        parts = item.split("=")
        if len(parts) != 4:
            fail(f"window argument {item} is not LABEL=TABLE=SAIF=CENSUS")
        label, table, saif, census = parts
        rows = power_breakdown.read_table(Path(table))
        missing = [row[0] for row in rows if row[0] not in cells]
        if missing:
            fail(f"{len(missing)} instances of {table} are not in the netlist, first {missing[0]}")
        toggles, duration = read_saif(Path(saif), names)
        records = read_census(Path(census))
        rates = {name: pins.get("CLK", 0) / (duration * 1e-12) for name, pins in toggles.items()}
        sums, macros = power_breakdown.classify(rows, plain_cells, units, gated, energy, rates)
        total = sum(sum(value[:3]) for value in sums.values())
        window = Window(label, rows, toggles, duration, records, total, tree, banks, reach, energy)
        report.add(window)
        verdict = ""
        if label in expected:
            verdict = ", agrees with the run" if abs(total * 1e3 - expected[label]) < 0.0015 \
                else f", DIFFERS from the run's {expected[label]:.3f} mW"
        print(f"load_census: window {label}, {window.cycles:,.0f} cycles, {total * 1e3:.3f} mW{verdict}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(report.lines()) + "\n")
    print(f"load_census: {args.out} written")
    print("load_census PASS")


if __name__ == "__main__":
    main()
