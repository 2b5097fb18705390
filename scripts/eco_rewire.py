#!/usr/bin/env python3
# ============================================================================
# eco_rewire.py
# Release 1.2's change as a hand-derived patch of release 1.1's routed netlist
# ============================================================================
#
# The functional ECO of scripts/eco_patch.py copies each differing cone from
# a new synthesis into the routed layout. For release 1.2 those cones end
# paths with 11 to 48 ps of slack in release 1.1's layout, and every copy
# missed setup (specification section 11.5). This script writes the change
# instead as the few edits that the RTL difference needs, on the routed
# netlist itself: new registers with small cones of their own, and existing
# pins moved to new nets. No existing gate is rebuilt.
#
# The edits name cells and nets of release 1.1's routed netlist, which make
# previous-layout rebuilds byte for byte (the DEF's checksum is checked
# there). Each anchor is checked here by its cell, its connections and the
# registers that its cone reaches before anything is written, and the
# patched netlist is compared with the new synthesis by simulation: the
# next state of every paired register (through its clock gates), every
# macro input and every output port, over random register states and
# inputs, with scenarios that hold the sequencer and the report slot in
# the states where the change acts. Sign-off's equivalence check is the
# proof; this comparison only stops a wrong patch before layout.
#
# The RTL difference (mrx_context.sv, release 1.1 to 1.2) and its edits:
#   1. Input slot of tracker reports (report_in_q, report_in_conn_q,
#      report_in_seq_q): 41 registers, two clock gates enabled by
#      report_valid. The report slot loads from the input slot when it
#      moves (report_move) instead of from the tracker; its clock gates'
#      enables and report_q's next state take report_move where they took
#      report_valid, and the queue's push loses its report_valid term.
#      report_lost sets cand_overflow.
#   2. entry_found per in-flight entry: 8 registers, each with a comparator
#      of the entry's connection against the tracker's report connection.
#      pending_write[2] gains the branch of a TRACK update with no tracker
#      report since the flag.
#   3. clear_flags_q: the flags' clear registered from the write state and
#      limited to SETUP and TEARDOWN. It replaces the decode of SeqFinish
#      and not working_update at the entry_bad cones.

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch as ep  # noqa: E402

PREFIX = "eco2_"


def fail(message):
    sys.exit(f"eco_rewire: FAIL {message}")


class Rewire:
    def __init__(self, routed, flavour):
        self.routed = routed
        self.flavour = flavour
        self.cells = {}
        self.pins = {}
        self.nets = []
        self.reconnections = []
        self.hookups = []
        self.registers = []
        self.gates = []
        self.count = 0

    # Existing netlist ------------------------------------------------------

    def inst(self, name, master=None):
        if name not in self.routed.instances:
            fail(f"release 1.1's routed netlist has no cell {name}")
        if master and self.routed.instances[name][0].name != master:
            fail(f"{name} is {self.routed.instances[name][0].name}, not {master}")
        return self.routed.instances[name]

    def pin(self, name, pin, master=None):
        _, connections = self.inst(name, master)
        if pin not in connections:
            fail(f"{name} has no pin {pin}")
        return connections[pin]

    def register(self, stem):
        found = [name for name, (master, _) in self.routed.instances.items()
                 if master.kind == "register" and name.split("$")[0] == stem]
        if len(found) != 1:
            fail(f"register {stem} found {len(found)} times")
        return found[0]

    def qn(self, stem):
        return self.pin(self.register(stem), "QN")

    # New cells ---------------------------------------------------------------

    def new_net(self, name=None):
        self.count += 1
        net = name or f"{PREFIX}net_{self.count}"
        self.nets.append(net)
        return net

    def gate(self, kind, flavour=None, **inputs):
        master = f"{kind}_ASAP7_75t_{flavour or self.flavour}"
        self.count += 1
        name = f"{PREFIX}{self.count}"
        output = self.new_net(f"{PREFIX}net_{self.count}")
        out_pin = "H" if kind.startswith("TIEHI") else "L" if kind.startswith("TIELO") else "Y"
        self.cells[name] = master
        self.pins[name] = dict(inputs, **{out_pin: output})
        return output

    def flop(self, name, data):
        output = self.new_net(f"{PREFIX}net_{len(self.nets) + 1}_q")
        self.cells[name] = "SDFHx1_ASAP7_75t_R"
        self.pins[name] = {"D": data, "QN": output}
        self.registers.append(name)
        self.hookups.append(("scan", name))
        return output

    def clock_gate(self, name, enable, partners):
        gclk = self.new_net(f"{PREFIX}net_{len(self.nets) + 1}_gclk")
        self.cells[name] = "ICGx1_ASAP7_75t_L"
        self.pins[name] = {"ENA": enable, "GCLK": gclk}
        self.gates.append(name)
        self.hookups.append(("clock", name, "CLK", *partners))
        self.hookups.append(("test", name, "SE"))
        return gclk

    def leaf_clock(self, name, partners):
        self.hookups.append(("clock", name, "CLK", *partners))

    def near(self, net, *anchors):
        """Places the new cell that drives a net at the centre of existing
        cells, so that a new load of a late net sits beside its driver."""
        cell = next(name for name, pins in self.pins.items() if net in pins.values()
                    and name not in self.registers)
        for anchor in anchors:
            self.inst(anchor)
        self.hookups.append(("near", cell, *anchors))
        return net

    def move(self, name, pin, net):
        self.pin(name, pin)
        self.reconnections.append((name, pin, net))

    # Result --------------------------------------------------------------------

    def patched(self, masters):
        """A copy of the routed netlist with the patch applied."""
        netlist = ep.Netlist.__new__(ep.Netlist)
        netlist.masters = masters
        netlist.ports = dict(self.routed.ports)
        netlist.instances = {name: (master, dict(connections))
                             for name, (master, connections) in self.routed.instances.items()}
        netlist.driver = {}
        netlist.loads = defaultdict(list)
        netlist.cone_number = {}
        for name, master in self.cells.items():
            if master not in masters:
                fail(f"no library cell {master}")
            netlist.instances[name] = (masters[master], dict(self.pins[name]))
        for name, pin, net in self.reconnections:
            netlist.instances[name][1][pin] = net
        netlist.connect()
        return netlist

    def dead(self, netlist):
        """Logic cells of the routed netlist that the patch left without a
        load, found again until none is left."""
        removed = []
        changed = True
        while changed:
            changed = False
            for name, (master, connections) in list(netlist.instances.items()):
                if master.kind != "logic" or name in self.cells:
                    continue
                outputs = [connections[pin] for pin in master.outputs if pin in connections]
                if outputs and all(not netlist.loads.get(net) for net in outputs):
                    for pin, net in connections.items():
                        if master.direction(pin) == "input":
                            netlist.loads[net] = [load for load in netlist.loads[net] if load[0] != name]
                    for net in outputs:
                        netlist.driver.pop(net, None)
                    del netlist.instances[name]
                    removed.append(name)
                    changed = True
        return removed

    def write(self, path, removed):
        lines = []
        for name, master in self.cells.items():
            lines.append(f"cell {ep.tcl_word(name)} {master}")
        for net in self.nets:
            lines.append(f"net {ep.tcl_word(net)}")
        for name in self.cells:
            for pin, net in self.pins[name].items():
                lines.append(f"connect {ep.tcl_word(name)} {pin} {ep.tcl_word(net)}")
        for name, pin, net in self.reconnections:
            lines.append(f"reconnect {ep.tcl_word(name)} {pin} {ep.tcl_word(net)}")
        for name in removed:
            lines.append(f"remove {ep.tcl_word(name)}")
        for hookup in self.hookups:
            lines.append(" ".join([hookup[0]] + [ep.tcl_word(word) for word in hookup[1:]]))
        Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Anchors in release 1.1's routed netlist
# ----------------------------------------------------------------------------

def reached(netlist, net):
    """Register, gate and macro pins and ports that a net reaches through logic."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            if instance == "port":
                found.add(("port", pin))
                continue
            master, connections = netlist.instances[instance]
            if master.kind == "logic":
                stack.extend(connections[out] for out in master.outputs if out in connections)
            else:
                found.add((instance.split("$")[0] if master.kind == "register" else instance, pin))
    return found


def expect_reach(netlist, net, allowed, what):
    ends = reached(netlist, net)
    stray = [end for end in ends if not any(end[0].startswith(prefix) for prefix in allowed)]
    if not ends or stray:
        fail(f"{what} ({net}) reaches {sorted(ends)[:6]}, expected only {allowed}")


def build(routed):
    patch = Rewire(routed, "R")
    p = patch

    # Signals of release 1.1 that the new logic reads ------------------------
    report_valid_n = p.qn("u_record/report_valid")
    # report_valid itself, the inverter that fed the report slot's clock
    # gates and report_q's cone; it now feeds the input slot's gates.
    p.inst("_081246_", "INVx1_ASAP7_75t_R")
    if p.pin("_081246_", "A") != report_valid_n:
        fail("_081246_ is not report_valid's inverter")
    report_valid = p.pin("_081246_", "Y")
    # not reset, as release 1.1's report_q and cand_overflow cones read it
    not_reset = p.pin("eco_133", "C1", "OA331x1_ASAP7_75t_L")
    if p.pin("eco_88", "B", "AND3x1_ASAP7_75t_SL") != not_reset:
        fail("report_q and cand_overflow read different reset nets")
    # report_q, its connection found among the flagged entries (blocked) and
    # decrypt's flag_post, as release 1.1's report_q cone reads them:
    # report_q.D = (rv | rq) & (rv | blocked | flag_post) & ~rst
    if p.pin("u_context/report_q$_SDFF_PP0_", "D") != p.pin("eco_133", "Y"):
        fail("eco_133 does not drive report_q")
    report_q = p.pin("eco_133", "A2")
    if p.pin("eco_133", "A3") != report_q or p.pin(p.routed.driver[report_q][0], "A") != p.qn("u_context/report_q"):
        fail("eco_133's A2/A3 are not report_q")
    blocked = p.pin("eco_133", "B2")
    if p.pin("eco_157", "A2", "AO21x1_ASAP7_75t_SL") != blocked or p.pin("eco_81", "A2", "AO21x1_ASAP7_75t_L") != blocked:
        fail("the queue's push cones do not read the blocked term of report_q's cone")
    flag_post_buffered = p.pin("eco_133", "B3")
    flag_post = p.pin(p.routed.driver[flag_post_buffered][0], "A")
    # The push cones read report_valid's complement through a hold buffer.
    push_rv = p.pin("eco_157", "A1")
    if p.pin("eco_81", "A1") != push_rv or p.pin(p.routed.driver[push_rv][0], "A") != report_valid_n:
        fail("the push cones do not read report_valid's complement at A1")
    slot_rv = p.pin("eco_133", "A1")
    if p.pin("eco_133", "B1") != slot_rv or p.pin(p.routed.driver[slot_rv][0], "A") != report_valid:
        fail("eco_133 does not read report_valid at A1/B1")

    # Buffers that carry shared signals to the new logic, so that release
    # 1.1's nets each take one load more.
    nrst = p.gate("BUFx2", A=not_reset)
    rv_n = p.gate("BUFx2", A=report_valid_n)

    # 1. Input slot ------------------------------------------------------------
    report_in_n = p.flop("u_context/report_in_q$_SDFF_PP0_", None)
    p.leaf_clock("u_context/report_in_q$_SDFF_PP0_", ["u_context/report_q$_SDFF_PP0_"])
    # report_move = report_in & ~(report_q & (blocked | flag_post))
    held = p.gate("OA21x2", "L", A1=blocked, A2=flag_post, B=report_q)
    report_move = p.gate("NOR2x1", "L", A=held, B=report_in_n)
    # report_in's next state: ~rst & (rv | report_in & ~move)
    keep_in = p.gate("OAI21xp5", A1=report_in_n, A2=report_move, B=rv_n)
    p.pins["u_context/report_in_q$_SDFF_PP0_"]["D"] = p.gate("AND2x2", A=keep_in, B=nrst)
    # report_q takes report_move where it took report_valid
    p.move("eco_133", "A1", report_move)
    p.move("eco_133", "B1", report_move)
    # the queue's push: report_valid's term is gone (report_valid = 0 there)
    tie_high = p.gate("TIEHIx1")
    p.move("eco_157", "A1", tie_high)
    p.move("eco_81", "A1", tie_high)
    # report_lost sets the overflow flag
    lost = p.gate("NOR3xp33", A=rv_n, B=report_in_n, C=report_move)
    overflow_d = p.pin("u_context/cand_overflow$_SDFFE_PP0P_", "D")
    if overflow_d != p.pin("eco_88", "Y"):
        fail("eco_88 does not drive cand_overflow")
    p.move("u_context/cand_overflow$_SDFFE_PP0P_", "D", p.gate("AO21x1", A1=lost, A2=nrst, B=overflow_d))

    # The report slot's clock gates take report_move, and the input slot's
    # registers take the tracker's report on gates of their own, grouped as
    # synthesis groups them.
    gates = {}
    for gate in ("u_context/clockgate$_31", "u_context/clockgate$_32"):
        if p.pin(gate, "ENA", "ICGx1_ASAP7_75t_L") != report_valid:
            fail(f"{gate} is not enabled by report_valid")
        p.move(gate, "ENA", report_move)
    return patch, {
        "report_valid": report_valid, "report_valid_n": report_valid_n, "rv_n": rv_n,
        "nrst": nrst, "report_move": report_move, "gates": gates,
    }


def input_slot_registers(patch, shared, synthesis_sinks):
    p = patch
    gclk = {}
    for gate, sinks in synthesis_sinks.items():
        gclk[gate] = p.clock_gate(gate, shared["report_valid"],
                                  ["u_context/clockgate$_31", "u_context/clockgate$_32"])
    for gate, sinks in synthesis_sinks.items():
        for name in sorted(sinks):
            stem = name.split("$")[0]
            slot = stem.replace("report_in_", "report_")
            slot_register = p.register(slot)
            tracker_data = p.pin(slot_register, "D")
            driver = p.routed.driver.get(tracker_data)
            if driver is None or p.routed.instances[driver[0]][0].name != "INVx1_ASAP7_75t_R":
                fail(f"{slot_register} is not fed by an inverter of the tracker's register")
            q_n = p.flop(name, tracker_data)
            p.pins[name]["CLK"] = gclk[gate]
            p.move(slot_register, "D", p.gate("INVx1", A=q_n))


def found_flags(patch, shared):
    p = patch
    nrst = shared["nrst"]
    rv_n = shared["rv_n"]
    # The tracker's report connection is carried to the middle of the
    # entries' connection registers, and each comparator's XOR stands
    # beside its entry register, whose output feeds the late search of a
    # flagged entry (report_blocked).
    conn = [p.near(p.gate("BUFx2", A=p.qn(f"u_record/report_conn[{bit}]")),
                   *[p.register(f"u_context/entry_conn[{entry}][{bit}]") for entry in range(8)])
            for bit in range(8)]
    found_n = []
    for entry in range(8):
        name = f"u_context/entry_found[{entry}]$_SDFF_PP0_"
        q_n = p.flop(name, None)
        p.leaf_clock(name, [p.register(f"u_context/entry_bad[{entry}]")])
        differ = [p.near(p.gate("XOR2xp5", A=p.qn(f"u_context/entry_conn[{entry}][{bit}]"), B=conn[bit]),
                         p.register(f"u_context/entry_conn[{entry}][{bit}]"))
                  for bit in range(8)]
        low = p.gate("NOR4xp25", A=differ[0], B=differ[1], C=differ[2], D=differ[3])
        high = p.gate("NOR4xp25", A=differ[4], B=differ[5], C=differ[6], D=differ[7])
        equal_n = p.gate("NAND2xp5", A=low, B=high)
        hit_n = p.gate("OR3x1", A=equal_n, B=rv_n, C=p.qn(f"u_context/entry_valid[{entry}]"))
        found_or_hit = p.gate("NAND2xp5", A=q_n, B=hit_n)
        flagged = p.gate("NAND2xp5", A=p.qn(f"u_context/entry_bad[{entry}]"),
                         B=p.qn(f"u_context/entry_override[{entry}]"))
        p.pins[name]["D"] = p.gate("AND3x1", A=nrst, B=flagged, C=found_or_hit)
        found_n.append(q_n)

    # pending_write[2] gains: SeqModify & working_update & record_state ==
    # TRACK & ~record_confirm & ~entry_found[work_entry], under ~rst.
    select_n = [p.qn(f"u_context/work_entry[{bit}]") for bit in range(3)]
    select = [p.gate("INVx1", A=net) for net in select_n]
    level = found_n
    for bit in range(3):
        level = [p.gate("AO22x1", A1=level[2 * k], A2=select_n[bit], B1=level[2 * k + 1], B2=select[bit])
                 for k in range(len(level) // 2)]
    not_found = level[0]
    state_n = [p.qn(f"u_context/sequence_state[{bit}]") for bit in range(3)]
    state2 = p.gate("INVx1", A=state_n[2])
    modify = p.gate("AND3x1", A=state2, B=state_n[1], C=state_n[0])
    track = p.gate("NOR2xp33", A=p.qn("u_context/record1_q[127]"), B=p.qn("u_context/record1_q[126]"))
    working = p.gate("INVx1", A=p.qn("u_context/working_update"))
    quiet = p.gate("AND3x1", A=not_found, B=p.qn("u_context/record1_q[78]"), C=nrst)
    branch = p.gate("AND4x1", A=modify, B=track, C=quiet, D=working)
    pending = p.register("u_context/pending_write[2]")
    p.move(pending, "D", p.gate("OR2x2", A=p.pin(pending, "D"), B=branch))
    shared["state_n"] = state_n


def clear_flags(patch, shared):
    p = patch
    state_n = shared["state_n"]
    name = "u_context/clear_flags_q$_SDFF_PP0_"
    # SeqWrite (5) & ~working_update & cmd_opcode in {1, 2}, under ~rst
    state1 = p.gate("INVx1", A=state_n[1])
    write = p.gate("NOR3xp33", A=state_n[2], B=state1, C=state_n[0])
    opcode_n = [p.qn(f"u_ctl_bridge/cmd_opcode[{bit}]") for bit in range(4)]
    command = p.gate("AND3x1", A=p.qn("u_context/working_update"), B=opcode_n[3], C=opcode_n[2])
    one_or_two = p.gate("XOR2xp5", A=opcode_n[1], B=opcode_n[0])
    q_n = p.flop(name, p.gate("AND4x1", A=write, B=command, C=one_or_two, D=shared["nrst"]))
    p.leaf_clock(name, [p.register("u_context/sequence_state[0]"), p.register("u_context/working_update")])
    # The entry_bad cones read the old clear through one inverter
    # (rebuffer2008, whose input is its complement, SeqFinish & ~working_update).
    inverter = "rebuffer2008"
    old_n = p.pin(inverter, "A", "INVx2_ASAP7_75t_R")
    expect_reach(p.routed, p.pin(inverter, "Y"), ["u_context/entry_bad["], "the old clear of the flags")
    p.move(inverter, "A", q_n)
    return old_n


# ----------------------------------------------------------------------------
# Comparison with the new synthesis
# ----------------------------------------------------------------------------

def gate_chain(netlist, net):
    gates = []
    while True:
        kind, source, _ = ep.clock_source(netlist, net)
        if kind != "gate":
            return gates
        gates.append(source)
        master, connections = netlist.instances[source]
        pins = sorted(master.clocks & set(connections))
        if not pins:
            return gates
        net = connections[pins[0]]


def next_states(netlist, simulator):
    memo = {}
    mask = simulator.mask
    result = {}
    for name, (master, connections) in netlist.instances.items():
        if master.kind == "register":
            if "D" not in connections or "QN" not in connections:
                result[name] = ("pins", tuple(sorted(connections)))
                continue
            data = simulator.value(netlist, connections["D"], memo)
            state = ~simulator.value(netlist, connections["QN"], memo) & mask
            enable = mask
            # an added register on a leaf gets its clock in the layout round
            clock = connections.get("CLK")
            for gate in gate_chain(netlist, clock) if clock else []:
                gate_pins = netlist.instances[gate][1]
                value = simulator.value(netlist, gate_pins["ENA"], memo)
                if "SE" in gate_pins:
                    value |= simulator.value(netlist, gate_pins["SE"], memo)
                enable &= value
            result[name] = (data & enable) | (state & ~enable & mask)
        elif master.kind == "macro":
            for pin, net in connections.items():
                if master.direction(pin) == "input" and pin.split("[")[0] not in master.clocks:
                    result[(name, pin)] = simulator.value(netlist, net, memo)
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            result[("port", port)] = simulator.value(netlist, port, memo)
    return result


SCENARIOS = {
    "random": {},
    # the sequencer in SeqModify with an update, record state TRACK
    "modify": {"u_context/sequence_state[0]": 0, "u_context/sequence_state[1]": 0,
               "u_context/sequence_state[2]": 1, "u_context/working_update": 1,
               "u_context/record1_q[127]": 1, "u_context/record1_q[126]": 1},
    # the sequencer in SeqWrite with a command
    "write": {"u_context/sequence_state[0]": 1, "u_context/sequence_state[1]": 0,
              "u_context/sequence_state[2]": 1, "u_context/working_update": 0},
    # the sequencer in SeqFinish with a command
    "finish": {"u_context/sequence_state[0]": 0, "u_context/sequence_state[1]": 1,
               "u_context/sequence_state[2]": 1, "u_context/working_update": 0},
    # a tracker report while both slots hold one
    "slots": {"u_record/report_valid": 1, "u_context/report_in_q": 1, "u_context/report_q": 1},
    "move": {"u_record/report_valid": 0, "u_context/report_in_q": 1},
}


def compare(patched, new, vectors, seeds):
    differing = set()
    only = set()
    for seed in seeds:
        for scenario, held in SCENARIOS.items():
            simulator = ep.Simulator(vectors, seed)
            for port in ("scan_en", "test_mode"):
                simulator.leaf_values[("port", port)] = 0
            for stem, value in held.items():
                for netlist in (patched, new):
                    for name, (master, connections) in netlist.instances.items():
                        if master.kind == "register" and name.split("$")[0] == stem:
                            # the leaf is the register's QN, the complement
                            simulator.leaf_values[("register", name, "QN")] = 0 if value else simulator.mask
            a = next_states(patched, simulator)
            b = next_states(new, simulator)
            for key in b:
                if key not in a:
                    only.add((key, "new"))
                elif a[key] != b[key]:
                    differing.add(key)
            for key in a:
                if key not in b and not str(key).startswith("spare_"):
                    only.add((key, "patched"))
    return differing, only


def main():
    parser = argparse.ArgumentParser(description="Writes release 1.2's change as a patch of release 1.1's "
                                     "routed netlist and compares the patched netlist with the new synthesis.")
    parser.add_argument("--routed", required=True, help="netlist of release 1.1's routed layout")
    parser.add_argument("--new", required=True, help="synthesis netlist of release 1.2's RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--vectors", type=int, default=2048)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    args = parser.parse_args()

    masters = ep.read_liberty(args.liberty)
    routed = ep.Netlist(args.routed, masters)
    new = ep.Netlist(args.new, masters)
    if any(name.startswith(PREFIX) for name in routed.instances):
        fail(f"the routed netlist already holds {PREFIX} cells")

    patch, shared = build(routed)
    sinks = ep.gate_sinks(new)
    input_gates = {gate: registers for gate, registers in sinks.items()
                   if registers and all(name.startswith("u_context/report_in_") for name in registers)}
    if len(input_gates) != 2 or sum(len(registers) for registers in input_gates.values()) != 40:
        fail(f"synthesis gates the input slot as {dict((g, len(r)) for g, r in input_gates.items())}")
    for gate in input_gates:
        if gate in routed.instances:
            fail(f"the input slot's gate {gate} is named like a cell of release 1.1")
    input_slot_registers(patch, shared, input_gates)
    found_flags(patch, shared)
    clear_flags(patch, shared)

    patched = patch.patched(masters)
    removed = patch.dead(patched)
    for name in removed:
        print(f"eco_rewire: {name} ({routed.instances[name][0].name}) has no load left and is removed")

    added_registers = sorted(patch.registers)
    missing = sorted(name for name, (master, _) in new.instances.items()
                     if master.kind == "register" and name not in routed.instances and name not in patch.cells)
    if missing:
        fail(f"registers of the new synthesis that the patch does not add: {missing[:8]}")

    differing, only = compare(patched, new, args.vectors, args.seeds)
    for key, side in sorted(only, key=str):
        print(f"eco_rewire: only in the {side} netlist: {key}")
    for key in sorted(differing, key=str):
        print(f"eco_rewire: differs from the new synthesis: {key}")
    print(f"eco_rewire: compared with the new synthesis over {len(args.seeds)} seeds, {len(SCENARIOS)} "
          f"scenarios and {args.vectors} vectors each: {len(differing)} points differ, "
          f"{len(only)} are on one side only")
    if differing or only:
        fail("the patched netlist differs from the new synthesis")

    patch.write(args.patch, removed)
    summary = {
        "form": "hand-derived rewiring of release 1.1's routed netlist",
        "registers_added": added_registers,
        "gates_added": sorted(patch.gates),
        "registers_removed": [],
        "removed": removed,
        "cells_added": len(patch.cells),
        "nets_added": len(patch.nets),
        "reconnections": len(patch.reconnections),
        "reconnected_pins": [f"{name}/{pin}" for name, pin, _ in patch.reconnections],
        "vectors": args.vectors,
        "seeds": args.seeds,
        "scenarios": sorted(SCENARIOS),
    }
    Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
    print(f"eco_rewire: {len(patch.cells)} cells added ({len(added_registers)} registers, "
          f"{len(patch.gates)} clock gates), {len(patch.reconnections)} pins reconnected, "
          f"{len(removed)} cells removed")


if __name__ == "__main__":
    main()
