#!/usr/bin/env python3
# ============================================================================
# eco_standins.py
# Stand-ins for registers and clock gates that a change adds or removes
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Netlist, clock_source, match_gates, read_liberty, rename_instances  # noqa: E402

CONSTANTS = ("1'b0", "1'b1")


def fail(message):
    sys.exit(f"eco_standins: FAIL {message}")


def escaped(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else f"\\{name} "


def counterpart_clock(source, target, register, pin, gate_outputs):
    """The stand-in's clock in the target netlist: the source clock's port,
    or the output of the same clock gate there. Generated net names are not
    stable from one synthesis to the next, so a net is never matched by
    name alone."""
    kind, name, inverted = clock_source(source, source.instances[register][1][pin])
    if inverted:
        return None
    if kind == "port" and target.ports.get(name) == "input":
        return name
    if kind == "gate" and name in gate_outputs:
        return gate_outputs[name]
    if kind == "gate" and name in target.instances:
        master, connections = target.instances[name]
        outputs = [connections.get(output) for output in master.outputs]
        if outputs and outputs[0]:
            return outputs[0]
    return None


def standin(source, target, instance, index, gate_outputs):
    """A cell of the instance's master for the target netlist. A register's
    data pin is tied to its own output, so its state stays free on both
    sides and its own point differs. A clock gate's enable is tied low."""
    master, connections = source.instances[instance]
    wires = []
    pins = {}
    for pin in master.outputs:
        wires.append(f"eco_standin_{index}_{pin.lower()}")
        pins[pin] = wires[-1]
    others = [pin for pin in master.inputs if pin.split("[")[0] not in master.clocks]
    if master.kind == "register":
        if len(others) != 1:
            fail(f"{instance} ({master.name}) has {len(others)} inputs besides its clock; "
                 "only a plain flip-flop gets a stand-in")
        pins[others[0]] = wires[0]
    else:
        for pin in others:
            pins[pin] = "1'b0"
    for pin in sorted(master.clocks & set(master.inputs)):
        clock = counterpart_clock(source, target, instance, pin, gate_outputs)
        pins[pin] = "1'b0" if clock is None else clock
    return master, pins, wires


def standins(source, target, names, first_index, label):
    """Verilog lines of stand-ins, gates first so that registers behind an
    added gate find its output."""
    lines = []
    gate_outputs = {}
    ordered = sorted(names, key=lambda name: (source.kind(name) != "gate", name))
    for offset, name in enumerate(ordered):
        master, pins, wires = standin(source, target, name, first_index + offset, gate_outputs)
        if master.kind == "gate":
            gate_outputs[name] = wires[0]
        clock = ", ".join(f"{pin} = {net}" for pin, net in pins.items() if pin in master.clocks)
        print(f"eco_standins: {name} ({master.name}) {label}, stand-in clocked by {clock}")
        lines.extend(f"  wire {wire};" for wire in wires)
        body = ",\n".join(f"    .{pin}({net if net in CONSTANTS else escaped(net)})" for pin, net in pins.items())
        lines.append(f"  {master.name} {escaped(name)} (\n{body}\n  );")
    return lines


def append_lines(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(lines) + ("\n" if lines else "") + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Writes copies of two netlists for a paired "
                                     "comparison, each with stand-ins for the registers and clock "
                                     "gates that only the other one has.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--renamed", required=True, help="new netlist with its clock gates renamed")
    parser.add_argument("--base-out", required=True, help="copy of the base netlist to write")
    parser.add_argument("--out", required=True, help="copy of the new netlist to write")
    parser.add_argument("--removed", required=True, help="names of the removed registers, one a line")
    parser.add_argument("--added", required=True, help="names of the added registers and gates, one a line")
    args = parser.parse_args()

    masters = read_liberty(args.liberty)
    base = Netlist(args.base, masters)
    new = Netlist(args.new, masters)

    # gate names
    renames, added_gates = match_gates(base, new)
    for old, name in sorted(renames.items()):
        print(f"eco_standins: clock gate {old} of the new netlist is named {name}")
    new_text = rename_instances(Path(args.new).read_text(), renames)
    Path(args.renamed).write_text(new_text)
    if renames:
        new = Netlist(args.renamed, masters)

    removed_gates = sorted(set(base.names_of("gate")) - set(new.names_of("gate")))
    if removed_gates:
        fail(f"{len(removed_gates)} clock gates of the base have no partner, such as {removed_gates[0]}; "
             "removing a gate from the clock tree is not supported")

    base_registers = set(base.names_of("register"))
    new_registers = set(new.names_of("register"))
    added = sorted(set(added_gates) | (new_registers - base_registers))
    removed = sorted(base_registers - new_registers)

    base_lines = standins(new, base, added, 0, "added")
    Path(args.base_out).write_text(append_lines(Path(args.base).read_text(), base_lines))
    new_lines = standins(base, new, removed, len(added), "removed")
    Path(args.out).write_text(append_lines(new_text, new_lines))

    Path(args.removed).write_text("".join(f"{name}\n" for name in removed))
    Path(args.added).write_text("".join(f"{name}\n" for name in added))
    print(f"eco_standins: {len(removed)} removed registers, {len(added) - len(added_gates)} added registers "
          f"and {len(added_gates)} added clock gates; copies in {args.base_out} and {args.out}")


if __name__ == "__main__":
    main()
