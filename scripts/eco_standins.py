#!/usr/bin/env python3
# ============================================================================
# eco_standins.py
# Stand-ins for registers that a logic change removes
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Netlist, clock_source, read_liberty  # noqa: E402

CONSTANTS = ("1'b0", "1'b1")


def fail(message):
    sys.exit(f"eco_standins: FAIL {message}")


def escaped(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else f"\\{name} "


def new_clock(base, new, register, pin):
    """The stand-in's clock: the base clock's port, or the output of the
    same clock gate if the new netlist keeps it. Generated net names are
    not stable from one synthesis to the next, so a net is never matched
    by name alone."""
    kind, name, inverted = clock_source(base, base.instances[register][1][pin])
    if inverted:
        return None
    if kind == "port" and new.ports.get(name) == "input":
        return name
    if kind == "gate" and name in new.instances:
        master, connections = new.instances[name]
        outputs = [connections.get(output) for output in master.outputs]
        if outputs and outputs[0]:
            return outputs[0]
    return None


def standin(base, new, register, index):
    master, connections = base.instances[register]
    output = master.outputs[0]
    state = f"eco_standin_{index}_{output.lower()}"
    wires = [state]
    pins = {output: state}
    for pin in master.outputs[1:]:
        wires.append(f"eco_standin_{index}_{pin.lower()}")
        pins[pin] = wires[-1]
    data = [pin for pin in master.inputs if pin.split("[")[0] not in master.clocks]
    if len(data) != 1:
        fail(f"{register} ({master.name}) has {len(data)} inputs besides its clock; "
             "only a plain flip-flop gets a stand-in")
    pins[data[0]] = state
    for pin in sorted(master.clocks & set(master.inputs)):
        clock = new_clock(base, new, register, pin)
        if clock is None:
            clock = "1'b0"
        pins[pin] = clock
    return master.name, pins, wires


def main():
    parser = argparse.ArgumentParser(description="Copies the new netlist with a stand-in for each "
                                     "register of the base netlist that it lacks.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="copy of the new netlist to write")
    parser.add_argument("--removed", required=True, help="names of the removed registers, one a line")
    args = parser.parse_args()

    masters = read_liberty(args.liberty)
    base = Netlist(args.base, masters)
    new = Netlist(args.new, masters)
    base_registers = set(base.names_of("register"))
    new_registers = set(new.names_of("register"))

    added = sorted(new_registers - base_registers)
    for name in added:
        print(f"eco_standins: register {name} is new")
    if added:
        fail(f"{len(added)} new registers need placement and a clock tree, not a logic patch")

    # Base gates are left to the patch, which refuses them.
    removed = sorted(base_registers - new_registers)
    lines = []
    for index, register in enumerate(removed):
        master, pins, wires = standin(base, new, register, index)
        clock = ", ".join(f"{pin} = {net}" for pin, net in pins.items() if pin in base.masters[master].clocks)
        print(f"eco_standins: {register} ({master}) removed, stand-in clocked by {clock}")
        lines.extend(f"  wire {wire};" for wire in wires)
        body = ",\n".join(f"    .{pin}({net if net in CONSTANTS else escaped(net)})" for pin, net in pins.items())
        lines.append(f"  {master} {escaped(register)} (\n{body}\n  );")

    text = Path(args.new).read_text()
    end = text.rindex("endmodule")
    Path(args.out).write_text(text[:end] + "\n".join(lines) + ("\n" if lines else "") + text[end:])
    Path(args.removed).write_text("".join(f"{name}\n" for name in removed))
    print(f"eco_standins: {len(removed)} removed registers, stand-ins written to {args.out}")


if __name__ == "__main__":
    main()
