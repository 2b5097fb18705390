#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional patch of a routed netlist from two syntheses
# ============================================================================

import argparse
import ast
import fnmatch
import gzip
import json
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SIMULATION_WORDS = 32
WORD_BITS = 64
CANDIDATES = 16
SPARE_PREFIX = "spare_"


def fail(message):
    sys.exit(f"eco_patch: FAIL {message}")


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.clock_gate = False
        self.evaluate = {}

    def finish(self):
        self.inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        self.outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if self.clock_gate:
            self.kind = "gate"
        elif self.sequential:
            self.kind = "register"
        elif not self.outputs:
            self.kind = "physical"
        elif any(pin not in self.functions for pin in self.outputs):
            self.kind = "macro"
        elif all(self.functions[pin].strip() in ("0", "1") for pin in self.outputs):
            self.kind = "tie"
        else:
            self.kind = "logic"
        self.buffer = self.kind == "logic" and len(self.outputs) == 1 and len(self.inputs) == 1 \
            and self.functions[self.outputs[0]].replace(" ", "") in self.inputs
        if self.kind in ("logic", "tie"):
            for pin in self.outputs:
                text = python_expression(self.functions[pin])
                self.evaluate[pin] = eval(f"lambda v, m: ({text}) & m")

    def direction(self, pin):
        return self.pins.get(pin, self.pins.get(pin.split("[")[0]))

    def is_buffer(self):
        return self.buffer


LIBERTY_TOKENS = re.compile(
    r'^\s*(cell|pin|bus)\s*\(\s*"?([^)"]+)"?\s*\)'
    r'|^\s*(direction|function|clocked_on|enable)\s*:\s*"?([^";]*)"?\s*;'
    r'|^\s*(ff|latch|statetable)\s*\('
    r'|^\s*(clock_gating_integrated_cell)\s*:'
    r'|^\s*(clock)\s*:\s*true', re.M)


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        master = None
        pin = None
        for match in LIBERTY_TOKENS.finditer(text):
            group, name, key, value, sequential, gate, clock = match.groups()
            if group == "cell":
                master = Master(name.strip())
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif group in ("pin", "bus"):
                pin = name.strip()
            elif key == "direction" and pin:
                master.pins[pin] = value.strip()
            elif key == "function" and pin:
                master.functions[pin] = value.strip()
            elif key in ("clocked_on", "enable"):
                master.clocks.update(re.findall(r"[A-Za-z_]\w*", value))
            elif sequential:
                master.sequential = True
            elif gate:
                master.clock_gate = True
            elif clock and pin:
                master.clocks.add(pin)
    for master in masters.values():
        master.finish()
    return masters


def python_expression(function):
    """A Liberty function as Python on integers, with v the pin values and
    m the mask of all ones."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"(?<![\w'])1(?![\w'])", "m", text)
    text = re.sub(r"(\)|\])\s+(?=v\[|\(|~)", r"\1 & ", text)
    return text


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(\{{[^}}]*\}}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", text):
        return "1'b1" if int(text.split("'")[1][1:], 16 if "h" in text else 2) else "1'b0"
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, masters):
        self.masters = masters
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.cone_number = {}
        self.read(path)
        self.connect()

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = net_name(name)
                    if high is None:
                        self.ports[name] = kind
                    else:
                        step = -1 if int(high) > int(low) else 1
                        for bit in range(int(high), int(low) + step, step):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            if re.match(r"^\s*assign\b", statement):
                fail(f"{path}: assign statements are not supported: {statement.strip()[:80]}")
            match = STATEMENT.match(statement)
            if not match:
                continue
            master_name, instance, pins = match.groups()
            if master_name not in self.masters:
                fail(f"{path}: no library cell {master_name} for {net_name(instance)}")
            master = self.masters[master_name]
            connections = {}
            for pin, expression in PIN.findall(pins):
                expression = expression.strip()
                if not expression:
                    continue
                if expression.startswith("{"):
                    bits = [net_name(bit) for bit in expression[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = net_name(expression)
            self.instances[net_name(instance)] = (master, connections)

    @staticmethod
    def statements(body):
        start = 0
        for match in re.finditer(r"\\\S+|;", body):
            if match.group() == ";":
                yield body[start:match.start()]
                start = match.end()

    def connect(self):
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                direction = master.direction(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return self.instances[name][0].kind

    def names_of(self, kind):
        return [name for name, (master, _) in self.instances.items() if master.kind == kind]


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

class Cones:
    """Canonical numbers of net functions, shared by several netlists.

    Leaves are named by register, port, macro pin or constant, so equal
    numbers mean equal structure whatever the gate and net names."""

    def __init__(self):
        self.table = {}
        self.keys = []

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.keys)
            self.table[key] = number
            self.keys.append(key)
        return number

    def number(self, netlist, net):
        memo = netlist.cone_number
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = leaf_of(netlist, current)
            if leaf is not None:
                memo[current] = self.intern(("leaf", leaf))
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, connections = netlist.instances[instance]
            inputs = [(name, connections.get(name)) for name in sorted(master.inputs)]
            pending = [net for _, net in inputs if net is not None and net not in memo]
            if pending:
                stack.extend(pending)
                continue
            if master.is_buffer():
                memo[current] = memo[inputs[0][1]]
            else:
                key = ("cell", master.functions[pin].replace(" ", ""),
                       tuple((name, memo[net] if net is not None else -1) for name, net in inputs))
                memo[current] = self.intern(key)
            stack.pop()
        return memo[net]


def leaf_of(netlist, net):
    if net in ("1'b0", "1'b1"):
        return ("constant", net[-1])
    source = netlist.driver.get(net)
    if source is None:
        return ("undriven", net)
    instance, pin = source
    if instance == "port":
        return ("port", pin)
    master = netlist.instances[instance][0]
    kind = master.kind
    if kind == "register":
        return ("register", instance, pin)
    if kind == "macro":
        return ("macro", instance, pin)
    if kind == "gate":
        return ("gate", instance, pin)
    if kind == "tie":
        return ("constant", master.functions[pin].strip())
    return None


def endpoints(netlist):
    points = {}
    clocks = {}
    for name, (master, connections) in netlist.instances.items():
        kind = master.kind
        if kind not in ("register", "gate", "macro"):
            continue
        for pin, net in connections.items():
            if master.direction(pin) != "input":
                continue
            if pin.split("[")[0] in master.clocks:
                clocks[(name, pin)] = clock_source(netlist, net)
            else:
                points[("pin", name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points, clocks


def clock_source(netlist, net):
    inverted = False
    while True:
        source = netlist.driver.get(net)
        if source is None:
            return ("undriven", net, inverted)
        instance, pin = source
        if instance == "port":
            return ("port", pin, inverted)
        master, connections = netlist.instances[instance]
        if master.kind != "logic" or len(master.inputs) != 1:
            return (master.kind, instance, inverted)
        if not master.is_buffer():
            inverted = not inverted
        net = connections[master.inputs[0]]


# ----------------------------------------------------------------------------
# Clock gates of two syntheses
# ----------------------------------------------------------------------------

def gate_sinks(netlist):
    """Registers and macros below each clock gate, through nested gates."""
    sinks = defaultdict(set)
    for name, (master, connections) in netlist.instances.items():
        if master.kind not in ("register", "macro"):
            continue
        for pin in sorted(master.clocks & set(connections)):
            net = connections[pin]
            while True:
                kind, source, _ = clock_source(netlist, net)
                if kind != "gate":
                    break
                sinks[source].add(name)
                gate_master, gate_connections = netlist.instances[source]
                clock_pins = sorted(gate_master.clocks & set(gate_connections))
                if not clock_pins:
                    break
                net = gate_connections[clock_pins[0]]
    return sinks


def match_gates(base, new):
    """Names for the clock gates of the new netlist. Synthesis numbers its
    gates in order of appearance, so an added gate can take the name of an
    existing one while that one is renumbered. Each new gate is paired with
    the base gate that shares most of its sinks and takes that gate's name.
    A new gate without partner keeps its name unless the base uses it, and
    then takes one that the pairing freed. Returns the renames and the
    added gates under their final names."""
    base_sinks = gate_sinks(base)
    new_sinks = gate_sinks(new)
    new_gates = sorted(name for name in new.names_of("gate"))
    base_gates = set(base.names_of("gate"))
    pairs = []
    for gate in new_gates:
        for partner in sorted(base_gates):
            shared = len(new_sinks.get(gate, set()) & base_sinks.get(partner, set()))
            if shared:
                pairs.append((-shared, gate, partner))
    partner_of = {}
    taken = set()
    for _, gate, partner in sorted(pairs):
        if gate not in partner_of and partner not in taken:
            partner_of[gate] = partner
            taken.add(partner)

    # A gate without sinks in both netlists keeps its name.
    for gate in new_gates:
        if gate not in partner_of and gate in base_gates and gate not in taken \
                and not new_sinks.get(gate) and not base_sinks.get(gate):
            partner_of[gate] = gate
            taken.add(gate)

    final = dict(partner_of)
    used = set(final.values())
    freed = sorted(gate for gate in new_gates if gate not in base_gates and gate not in used)

    # An added gate keeps its own name where it can, else takes a freed
    # name of its own unit, so that no two gates end up with one name.
    added = []
    for gate in new_gates:
        if gate in final:
            continue
        unit = gate.rsplit("/", 1)[0]
        own = [name for name in freed if name.rsplit("/", 1)[0] == unit and name not in used]
        if gate not in base_gates and gate not in used:
            name = gate
        elif own:
            name = own[0]
        else:
            name = f"{gate}_eco"
        freed = [other for other in freed if other != name]
        final[gate] = name
        used.add(name)
        added.append(name)
    renames = {gate: name for gate, name in final.items() if gate != name}
    return renames, sorted(added)


def rename_instances(text, renames):
    """Verilog text with instances renamed at once, so that names may swap."""
    if not renames:
        return text
    def written(name):
        return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
    table = {written(old): written(new) for old, new in renames.items()}
    pattern = re.compile("|".join(re.escape(old) for old in sorted(table, key=len, reverse=True))
                         + r"(?=\s*\()")
    return pattern.sub(lambda match: table[match.group()], text)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Simulator:
    def __init__(self, bits, seed):
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.random = random.Random(seed)
        self.leaf_values = {}

    def leaf(self, leaf):
        value = self.leaf_values.get(leaf)
        if value is None:
            if leaf[0] == "constant":
                value = self.mask if leaf[1] == "1" else 0
            else:
                value = self.biased()
            self.leaf_values[leaf] = value
        return value

    def biased(self):
        """Random bits, a quarter of them fair and the rest mostly 0 or
        mostly 1 in turn. Wide comparisons and rare conditions then take
        both values, which fair bits alone almost never give them."""
        quarter = self.bits // 4
        value = self.random.getrandbits(quarter)
        for part in range(1, 4):
            draws = [self.random.getrandbits(quarter) for _ in range(4)]
            sparse = draws[0] & draws[1] & draws[2] & draws[3]
            value |= (sparse if part % 2 else ~sparse & ((1 << quarter) - 1)) << (part * quarter)
        return value & self.mask

    def value(self, netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = leaf_of(netlist, current)
            if leaf is not None:
                memo[current] = self.leaf(leaf)
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, connections = netlist.instances[instance]
            pending = [connections[name] for name in master.inputs
                       if connections.get(name) is not None and connections[name] not in memo]
            if pending:
                stack.extend(pending)
                continue
            values = {name: memo.get(connections.get(name), 0) for name in master.inputs}
            memo[current] = master.evaluate[pin](values, self.mask)
            stack.pop()
        return memo[net]


class Prover:
    """Equality of two cones by a miter, given to a DIMACS SAT solver that
    exits 10 when satisfiable and 20 when not. Structure that both cones
    share keeps one variable, so only the differing parts are searched."""

    def __init__(self, cones, command, work_dir, seconds):
        self.cones = cones
        self.command = command
        self.work_dir = Path(work_dir)
        self.seconds = seconds
        self.trees = {}
        self.outcomes = {True: 0, False: 0, None: 0}

    def tree(self, function):
        if function not in self.trees:
            self.trees[function] = ast.parse(python_expression(function).strip(), mode="eval").body
        return self.trees[function]

    def equal(self, first, second):
        if first == second:
            return True
        clauses = []
        literals = {}
        count = [1]
        clauses.append([1])

        def variable():
            count[0] += 1
            return count[0]

        def gate(node, pins):
            if isinstance(node, ast.Subscript):
                return pins[node.slice.value]
            if isinstance(node, ast.Name):
                return 1
            if isinstance(node, ast.Constant):
                return 1 if node.value else -1
            if isinstance(node, ast.UnaryOp):
                return -gate(node.operand, pins)
            left, right = gate(node.left, pins), gate(node.right, pins)
            out = variable()
            if isinstance(node.op, ast.BitAnd):
                clauses.extend([[-out, left], [-out, right], [out, -left, -right]])
            elif isinstance(node.op, ast.BitOr):
                clauses.extend([[out, -left], [out, -right], [-out, left, right]])
            else:
                clauses.extend([[-out, left, right], [-out, -left, -right],
                                [out, -left, right], [out, left, -right]])
            return out

        stack = [first, second]
        while stack:
            number = stack[-1]
            if number in literals:
                stack.pop()
                continue
            key = self.cones.keys[number]
            if key[0] == "leaf":
                if key[1][0] == "constant":
                    literals[number] = 1 if key[1][1] == "1" else -1
                else:
                    literals[number] = variable()
                stack.pop()
                continue
            pending = [child for _, child in key[2] if child >= 0 and child not in literals]
            if pending:
                stack.extend(pending)
                continue
            pins = {pin: literals[child] if child >= 0 else -1 for pin, child in key[2]}
            literals[number] = gate(self.tree(key[1]), pins)
            stack.pop()
        a, b = literals[first], literals[second]
        clauses.extend([[a, b], [-a, -b]])

        verdict = self.solve(count[0], clauses)
        self.outcomes[verdict] += 1
        return verdict

    def solve(self, variables, clauses):
        cnf = self.work_dir / "miter.cnf"
        proof = self.work_dir / "miter.proof"
        proof.unlink(missing_ok=True)
        with open(cnf, "w") as handle:
            handle.write(f"p cnf {variables} {len(clauses)}\n")
            handle.writelines(" ".join(map(str, clause)) + " 0\n" for clause in clauses)
        try:
            run = subprocess.run(self.command + [str(cnf), str(proof)],
                                 stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                 timeout=self.seconds)
        except subprocess.TimeoutExpired:
            return None
        if run.returncode == 20:
            return True
        if run.returncode == 10:
            return False
        return None


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(base, new, cones, prover, differing, seed):
    base_points, base_clocks = endpoints(base)
    new_points, new_clocks = endpoints(new)

    base_registers = set(base.names_of("register"))
    new_registers = set(new.names_of("register"))
    result = {
        "registers_added": sorted(new_registers - base_registers),
        "gates_added": sorted(set(new.names_of("gate")) - set(base.names_of("gate"))),
        "gates_removed": sorted(set(base.names_of("gate")) - set(new.names_of("gate"))),
        "registers_removed": sorted(base_registers - new_registers),
        "macros_changed": sorted(set(base.names_of("macro")) ^ set(new.names_of("macro"))),
    }

    clock_changes = []
    for key, source in new_clocks.items():
        if key[0] in base_registers or base.instances.get(key[0]):
            if base_clocks.get(key) != source:
                clock_changes.append((key, base_clocks.get(key), source))
    result["clocks_changed"] = clock_changes
    check_registers(result)

    structural = []
    for key, net in new_points.items():
        if key not in base_points:
            continue
        if cones.number(base, base_points[key]) != cones.number(new, net):
            structural.append(key)
    result["structural"] = sorted(structural)

    simulator = Simulator(SIMULATION_WORDS * WORD_BITS, seed)
    base_memo, new_memo = {}, {}
    changed, proved, assumed = [], [], []
    for key in result["structural"]:
        if differing is not None:
            (changed if point_name(key) in differing else proved).append(key)
            continue
        base_net, new_net = base_points[key], new_points[key]
        if simulator.value(base, base_net, base_memo) != simulator.value(new, new_net, new_memo):
            changed.append(key)
            continue
        verdict = prover.equal(cones.number(base, base_net), cones.number(new, new_net)) if prover else None
        if verdict is True:
            proved.append(key)
        elif verdict is False:
            changed.append(key)
        else:
            assumed.append(key)
    if differing is not None:
        matched = {point_name(key) for key in new_points}
        unknown = sorted(set(differing) - matched)
        if unknown:
            fail(f"{len(unknown)} differing points name no endpoint, such as {unknown[0]}")
        alike = sorted(set(differing) - {point_name(key) for key in changed})
        if alike:
            fail(f"{len(alike)} differing points have the same structure in both netlists, such as {alike[0]}")
    result["changed"] = changed
    result["proved_equal"] = proved
    result["assumed_equal"] = assumed
    result["points"] = (base_points, new_points)
    return result


def check_registers(result):
    """Added registers and clock gates are created by the patch and join
    the existing clock tree. Macros and removed clock gates need a new
    layout. A removed register is deleted with the dead logic, and a
    register whose clock moves is handled by reclock()."""
    problems = []
    for name in result["gates_removed"]:
        problems.append(f"clock gate {name} is removed")
    for name in result["macros_changed"]:
        problems.append(f"macro {name} is added or removed")
    if problems:
        for problem in problems:
            print(f"eco_patch: {problem}")
        fail(f"{len(problems)} changes of clock gates or macros need a new layout, "
             "not a logic patch")


def point_name(key):
    """An endpoint as an instance or port name, as the list of differing
    points gives it."""
    return key[1]


def describe(key):
    if key[0] == "port":
        return f"port {key[1]}"
    return f"{key[1]}/{key[2]}"


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, base, new, routed, cones, prover, prefix, buffer_master, delay_cells=()):
        self.delay_cells = delay_cells
        self.base = base
        self.new = new
        self.routed = routed
        self.cones = cones
        self.prefix = prefix
        self.buffer_master = buffer_master
        self.cells = {}
        self.cell_of = {}
        self.nets = []
        self.connections = []
        self.reconnections = []
        self.mapped = {}
        self.reused = 0
        self.inverters = {}
        self.prover = prover
        self.proved = {}
        self.existing = self.routed_nets_by_number()
        self.added = {}
        self.hookups = []

    def routed_nets_by_number(self):
        """Base nets that stand in the routed netlist under their own name,
        driven, and with the same values in simulation, by canonical
        number and by simulated values. Repair in the layout renames and
        restructures some logic, so a name alone is not trusted."""
        self.simulator = Simulator(SIMULATION_WORDS * WORD_BITS, 7)
        self.base_values, self.new_values = {}, {}
        routed_values = {}
        found = {}
        self.by_values = {}
        self.mismatched = 0
        delayed = self.delayed_nets()
        self.delayed = len(delayed)
        for net in self.base.driver:
            if net not in self.routed.driver or self.routed.driver[net][0] == "port" or net in delayed:
                continue
            value = self.simulator.value(self.base, net, self.base_values)
            if value != self.simulator.value(self.routed, net, routed_values):
                self.mismatched += 1
                continue
            found.setdefault(self.cones.number(self.base, net), net)
            self.by_values.setdefault(value, []).append(net)

        # A layout built from an older synthesis than the base, such as the
        # result of an earlier functional ECO, shares few net names with
        # it, so every net of the routed netlist's own logic is offered too.
        # Spares stay free for later metal-only fixes. A buffer's output has
        # the function of its input, and behind a hold buffer of an earlier
        # round it comes about 100 ps late, so only the input is offered.
        listed = {net for nets in self.by_values.values() for net in nets}
        for net, (instance, _) in self.routed.driver.items():
            if net in listed or net in delayed or instance == "port" or instance.startswith(SPARE_PREFIX) \
                    or self.routed.kind(instance) != "logic" or self.routed.instances[instance][0].is_buffer():
                continue
            value = self.simulator.value(self.routed, net, routed_values)
            found.setdefault(self.cones.number(self.routed, net), net)
            self.by_values.setdefault(value, []).append(net)
        return found

    def delayed_nets(self):
        """Routed nets with a hold delay cell of the layout in their fan-in.
        Such a net is not reused: in release 1.2's trial a reused comparator
        of release 1.1's patch, behind a hold cell and three slow gates,
        left the new queue logic 107 ps late after routing."""
        memo = {}
        for start in self.routed.driver:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                if leaf_of(self.routed, net) is not None:
                    memo[net] = False
                    stack.pop()
                    continue
                instance, _ = self.routed.driver[net]
                master, connections = self.routed.instances[instance]
                inputs = [connections[pin] for pin in master.inputs if connections.get(pin)]
                pending = [input_net for input_net in inputs if input_net not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                memo[net] = any(fnmatch.fnmatchcase(master.name, pattern) for pattern in self.delay_cells) \
                    or any(memo[input_net] for input_net in inputs)
                stack.pop()
        return {net for net, late in memo.items() if late}

    def equal_existing(self, net):
        """An existing net proved equal to a net of the new netlist. A net
        that stays constant over every vector is not tried, because many
        rare-event nets share that value and each try costs a solver run."""
        if self.prover is None:
            return None
        value = self.simulator.value(self.new, net, self.new_values)
        if value in (0, self.simulator.mask):
            return None
        number = self.cones.number(self.new, net)
        for candidate in self.by_values.get(value, [])[:CANDIDATES]:
            if self.prover.equal(self.cones.number(self.routed, candidate), number):
                return candidate
        return None

    def fresh_cell(self, master):
        name = f"{self.prefix}{len(self.cells)}"
        self.cells[name] = master
        return name

    def fresh_net(self):
        name = f"{self.prefix}net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def routed_leaf(self, leaf):
        kind = leaf[0]
        if kind == "constant":
            tie = "TIEHI" if leaf[1] == "1" else "TIELO"
            masters = [name for name, master in self.routed.masters.items()
                       if master.kind == "tie" and name.startswith(tie)]
            if not masters:
                fail(f"no {tie} cell in the libraries")
            cell = self.fresh_cell(sorted(masters)[0])
            net = self.fresh_net()
            self.connections.append((cell, self.routed.masters[sorted(masters)[0]].outputs[0], net))
            return net
        if kind == "port":
            return self.routed_port(leaf[1])
        if kind in ("register", "macro", "gate"):
            instance, pin = leaf[1], leaf[2]
            if instance in self.added:
                return self.added_output(instance, pin)
            if instance not in self.routed.instances:
                fail(f"leaf {instance} is not in the routed netlist")
            master, connections = self.routed.instances[instance]
            if pin in connections:
                return connections[pin]
            return self.inverted_output(instance, pin)
        fail(f"leaf {leaf} has no counterpart in the routed netlist")

    def inverted_output(self, instance, pin):
        """A register whose routed cell has the other output polarity."""
        master, connections = self.routed.instances[instance]
        others = {"QN": "Q", "Q": "QN"}
        other = others.get(pin)
        if other not in connections:
            fail(f"{instance} has no pin {pin} or {other} in the routed netlist")
        if instance not in self.inverters:
            inverters = sorted(name for name, candidate in self.routed.masters.items()
                               if candidate.kind == "logic" and len(candidate.inputs) == 1
                               and not candidate.is_buffer() and name.startswith("INVx1"))
            cell = self.fresh_cell(inverters[0])
            net = self.fresh_net()
            inverter = self.routed.masters[inverters[0]]
            self.connections.append((cell, inverter.inputs[0], connections[other]))
            self.connections.append((cell, inverter.outputs[0], net))
            self.inverters[instance] = net
        return self.inverters[instance]

    def added_output(self, instance, pin):
        outputs = self.added[instance]
        if pin in outputs:
            return outputs[pin]
        others = {"QN": "Q", "Q": "QN"}
        if others.get(pin) not in outputs:
            fail(f"added {instance} has no pin {pin}")
        if instance not in self.inverters:
            inverters = sorted(name for name, candidate in self.routed.masters.items()
                               if candidate.kind == "logic" and len(candidate.inputs) == 1
                               and not candidate.is_buffer() and name.startswith("INVx1"))
            inverter = self.routed.masters[inverters[0]]
            cell = self.fresh_cell(inverters[0])
            net = self.fresh_net()
            self.connections.append((cell, inverter.inputs[0], outputs[others[pin]]))
            self.connections.append((cell, inverter.outputs[0], net))
            self.inverters[instance] = net
        return self.inverters[instance]

    def routed_port(self, port):
        """An input port's net, or the output of the input buffer that the
        layout put on it."""
        loads = self.routed.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "port":
            master, connections = self.routed.instances[loads[0][0]]
            if master.is_buffer():
                return connections[master.outputs[0]]
        return port

    def net_for(self, net):
        """Routed net carrying the value of a net of the new netlist."""
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if current in self.mapped:
                continue
            if ready:
                self.mapped[current] = self.resolve(current, dry=False)
                continue
            stack.append((current, True))
            if self.resolve(current, dry=True) is None:
                instance, _ = self.new.driver[current]
                master, connections = self.new.instances[instance]
                stack.extend((connections[pin], False) for pin in master.inputs if connections.get(pin))
        return self.mapped[net]

    def resolve(self, net, dry):
        leaf = leaf_of(self.new, net)
        if leaf is not None:
            return True if dry else self.routed_leaf(leaf)
        number = self.cones.number(self.new, net)
        if number in self.existing:
            if not dry:
                self.reused += 1
            return self.existing[number]
        if net not in self.proved:
            self.proved[net] = self.equal_existing(net)
        if self.proved[net] is not None:
            if not dry:
                self.reused += 1
            return self.proved[net]
        if dry:
            return None
        instance, pin = self.new.driver[net]
        master, connections = self.new.instances[instance]
        if master.is_buffer():
            return self.mapped[connections[master.inputs[0]]]
        if instance not in self.cell_of:
            cell = self.fresh_cell(master.name)
            self.cell_of[instance] = cell
            for input_pin in master.inputs:
                if connections.get(input_pin):
                    self.connections.append((cell, input_pin, self.mapped[connections[input_pin]]))
        cell = self.cell_of[instance]
        created = self.fresh_net()
        self.connections.append((cell, pin, created))
        return created

    def endpoint(self, key, new_net, routed_gates):
        target = self.net_for(new_net)
        if key[0] == "port":
            self.reconnect_port(key[1], target)
            return
        _, instance, pin = key
        master = self.new.instances[instance][0]
        if master.kind == "gate":
            names = routed_gates.get(instance) or []
            if not names:
                fail(f"clock gate {instance} has no counterpart in the routed netlist")
        else:
            if instance not in self.routed.instances:
                fail(f"{instance} is not in the routed netlist")
            names = [instance]
        for name in names:
            if self.routed.instances[name][1].get(pin) != target:
                self.reconnections.append((name, pin, target))

    def target_of(self, instance, pin):
        """Net on a routed pin once the patch is applied."""
        for name, reconnected_pin, target in reversed(self.reconnections):
            if (name, reconnected_pin) == (instance, pin):
                return target
        return self.routed.instances[instance][1].get(pin)

    def retarget(self, instance, pin, target):
        self.reconnections = [entry for entry in self.reconnections if entry[:2] != (instance, pin)]
        if self.routed.instances[instance][1].get(pin) != target:
            self.reconnections.append((instance, pin, target))

    def cell(self, master, pins):
        """A new cell of the given master, with its output on a new net."""
        name = self.fresh_cell(master)
        output = self.fresh_net()
        library = self.routed.masters[master]
        for pin, net in pins.items():
            self.connections.append((name, pin, net))
        self.connections.append((name, library.outputs[0], output))
        return output

    def reconnect_port(self, port, target):
        net = port
        while True:
            source = self.routed.driver.get(net)
            if source is None or source[0] == "port":
                fail(f"output port {port} has no driving cell in the routed netlist")
            master, connections = self.routed.instances[source[0]]
            upstream = connections[master.inputs[0]] if master.is_buffer() else None
            if upstream is not None and self.routed.driver.get(upstream, ("port",))[0] != "port" \
                    and self.routed.instances[self.routed.driver[upstream][0]][0].is_buffer():
                net = upstream
                continue
            break
        if master.is_buffer():
            self.reconnections.append((source[0], master.inputs[0], target))
            return
        buffer = self.fresh_cell(self.buffer_master)
        buffer_master = self.routed.masters[self.buffer_master]
        self.reconnections.append((source[0], source[1], None))
        self.connections.append((buffer, buffer_master.inputs[0], target))
        self.connections.append((buffer, buffer_master.outputs[0], net))

    def isolate_taps(self):
        """Several new loads on an existing net hang on one buffer of their
        own, so that the net, which may carry a critical path, gains one
        input pin. A register output tapped by two new cells slowed a path
        of the base by 11 ps without it."""
        created = set(self.nets)
        buffer = self.routed.masters[self.buffer_master]
        taps = defaultdict(list)
        for index, (instance, pin, net) in enumerate(self.connections):
            if net not in created and self.routed.masters[self.cells[instance]].direction(pin) == "input":
                taps[net].append(index)
        taps = {net: indices for net, indices in taps.items() if len(indices) > 1}
        for net, indices in sorted(taps.items()):
            cell = self.fresh_cell(self.buffer_master)
            isolated = self.fresh_net()
            for index in indices:
                instance, pin, _ = self.connections[index]
                self.connections[index] = (instance, pin, isolated)
            self.connections.append((cell, buffer.inputs[0], net))
            self.connections.append((cell, buffer.outputs[0], isolated))
        return len(taps)


def scan_master(name):
    """The scan flop that the flow's scan step puts in place of a plain one
    of the same drive and flavour."""
    match = re.fullmatch(r"DFFHQNx(\d+)_(ASAP7_75t_\w+)", name)
    if not match:
        fail(f"added register master {name} has no scan flop")
    return f"SDFHx{match.group(1)}_{match.group(2)}"


def unit(name):
    return name.split("/")[0] if "/" in name else ""


class AddedCells:
    """Registers and clock gates that only the new netlist has, created in
    the routed netlist under their own names. A register becomes the scan
    flop of its drive and flavour, and its scan pins are left to the
    layout, which stitches it into a chain next to a flop on its clock
    leaf. A cell on the plain clock joins the clock leaf of the nearest of
    the existing cells of its kind that share its clock, preferably in its
    own unit, and a register behind an added gate hangs on that gate's
    output."""

    def __init__(self, patch, new, routed, names):
        self.patch = patch
        self.new = new
        self.routed = routed
        self.names = sorted(names, key=lambda name: (new.kind(name) != "gate", name))
        self.sources = {}
        for name, (master, connections) in new.instances.items():
            if master.kind in ("register", "gate"):
                for pin in sorted(master.clocks & set(connections)):
                    self.sources[name] = clock_source(new, connections[pin])[:2]

    def create(self):
        patch = self.patch
        for name in self.names:
            master = self.new.instances[name][0]
            routed_name = master.name if master.kind == "gate" else scan_master(master.name)
            if routed_name not in self.routed.masters:
                fail(f"no library cell {routed_name} for the added {name}")
            if name in self.routed.instances:
                fail(f"added {name} exists in the routed netlist")
            patch.cells[name] = routed_name
            outputs = {}
            for pin in master.outputs:
                net = patch.fresh_net()
                patch.connections.append((name, pin, net))
                outputs[pin] = net
            patch.added[name] = outputs

    def connect(self, new_points):
        patch = self.patch
        for name in self.names:
            master, connections = self.new.instances[name]
            for pin in master.inputs:
                if pin in master.clocks:
                    self.clock(name, pin, connections.get(pin))
                elif master.kind == "gate" and pin == "SE":
                    patch.hookups.append(("test", name, pin))
                else:
                    key = ("pin", name, pin)
                    if key not in new_points:
                        fail(f"added {name}/{pin} is no endpoint of the new netlist")
                    patch.connections.append((name, pin, patch.net_for(new_points[key])))
            if master.kind == "register":
                patch.hookups.append(("scan", name))

    def clock(self, name, pin, net):
        kind, source, inverted = clock_source(self.new, net)
        if inverted:
            fail(f"added {name} has an inverted clock")
        if kind == "gate" and source in self.patch.added:
            self.patch.connections.append((name, pin, self.patch.added[source]["GCLK"]))
            return
        if kind not in ("port", "gate"):
            fail(f"clock of the added {name} comes from {kind} {source}")
        # A gate joins the leaf of an existing gate, which the tree builder
        # balanced for the delay of a gate and its own tree below.
        own_kind = self.new.kind(name)
        partners = sorted(other for other, origin in self.sources.items()
                          if origin == (kind, source) and other in self.routed.instances
                          and self.routed.kind(other) == own_kind)
        own_unit = [other for other in partners if unit(other) == unit(name)]
        if own_unit:
            partners = own_unit
        if not partners:
            fail(f"no existing {own_kind} shares the clock of the added {name}")
        self.patch.hookups.append(("clock", name, pin, *partners))


def routed_gate_clones(synthesised, routed):
    """Routed clock gates for each synthesised one, by the registers that
    they clock, so that gates cloned by the tree builder are found too."""
    def sinks(netlist):
        table = defaultdict(set)
        for name, (master, connections) in netlist.instances.items():
            if master.kind not in ("register", "macro"):
                continue
            for pin in master.clocks:
                net = connections.get(pin)
                if net is None:
                    continue
                source = clock_source_through_tree(netlist, net)
                if source:
                    table[source].add(name)
        return table

    synthesised_sinks = sinks(synthesised)
    routed_sinks = sinks(routed)
    owner = {}
    for gate, registers in routed_sinks.items():
        for register in registers:
            owner[register] = gate
    clones = defaultdict(set)
    for gate, registers in synthesised_sinks.items():
        for register in registers:
            if register in owner:
                clones[gate].add(owner[register])
        if gate in routed.instances:
            clones[gate].add(gate)
    return {gate: sorted(names) for gate, names in clones.items()}


def clock_source_through_tree(netlist, net):
    while True:
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            return None
        master, connections = netlist.instances[source[0]]
        if master.kind == "gate":
            return source[0]
        if master.kind != "logic" or len(master.inputs) != 1:
            return None
        net = connections[master.inputs[0]]


# ----------------------------------------------------------------------------
# Clock moves
# ----------------------------------------------------------------------------

def gate_enables_equal(base, new, cones, prover, base_gate, new_gate):
    base_master, base_connections = base.instances[base_gate]
    new_master, new_connections = new.instances[new_gate]
    if base_master.name != new_master.name:
        return False
    for pin in base_master.inputs:
        if pin in base_master.clocks:
            continue
        first = cones.number(base, base_connections.get(pin, "1'b0"))
        second = cones.number(new, new_connections.get(pin, "1'b0"))
        if first != second and not (prover and prover.equal(first, second)):
            return False
    return True


def reclock(base, new, routed, cones, prover, patch, result, cells):
    """Registers whose clock moves between the two syntheses. A move
    between gates of equal enables needs nothing. A register that the new
    netlist takes off its gate, onto the ungated clock, stays on its routed
    gate: the gate's enable is widened by the cycles in which the register
    changes, and every other register on the gate holds its value in those
    cycles through a multiplexer on its data pin. The clock tree is left as
    it was."""
    same, widened = [], defaultdict(list)
    for (instance, pin), before, after in result["clocks_changed"]:
        if before[0] == "gate" and after[0] == "gate" and not before[2] and not after[2] \
                and gate_enables_equal(base, new, cones, prover, before[1], after[1]):
            same.append(instance)
            continue
        if before[0] == "gate" and after[0] == "port" and not after[2] \
                and clock_source(base, base.instances[before[1]][1][sorted(base.instances[before[1]][0].clocks)[0]])[:2] \
                == ("port", after[1]) and base.kind(instance) == "register" and instance in routed.instances:
            routed_master, routed_connections = routed.instances[instance]
            gate = clock_source_through_tree(routed, routed_connections[pin])
            if gate is None:
                fail(f"{instance} has no clock gate in the routed netlist")
            widened[gate].append(instance)
            continue
        fail(f"clock of {instance}/{pin} moves from {before} to {after}, which a logic patch cannot follow")

    sinks = defaultdict(set)
    for name, (master, connections) in routed.instances.items():
        if master.kind == "register":
            for pin in master.clocks:
                if connections.get(pin):
                    sinks[clock_source_through_tree(routed, connections[pin])].add(name)
    held = []
    for gate, registers in sorted(widened.items()):
        gate_master = routed.instances[gate][0]
        enable_pins = [pin for pin in gate_master.inputs if pin not in gate_master.clocks and pin != "SE"]
        if len(enable_pins) != 1:
            fail(f"clock gate {gate} ({gate_master.name}) has no single enable pin")
        enable_pin = enable_pins[0]
        enable = patch.target_of(gate, enable_pin)

        # The register changes when its new data differs from its state,
        # which its QN pin gives inverted.
        widened_enable = enable
        for register in sorted(registers):
            state_bar = routed.instances[register][1].get("QN")
            if state_bar is None:
                fail(f"{register} has no QN pin in the routed netlist")
            change = patch.cell(cells["xnor"], {"A": patch.target_of(register, "D"), "B": state_bar})
            widened_enable = patch.cell(cells["or"], {"A": widened_enable, "B": change})
        patch.retarget(gate, enable_pin, widened_enable)

        enable_bar = patch.cell(cells["inv"], {"A": enable})
        for register in sorted(sinks[gate] - set(registers)):
            state = patch.inverted_output(register, "Q")
            hold = patch.cell(cells["mux"], {"A1": enable, "A2": patch.target_of(register, "D"),
                                             "B1": enable_bar, "B2": state})
            patch.retarget(register, "D", hold)
            held.append(register)
    return same, {gate: sorted(registers) for gate, registers in widened.items()}, held


# ----------------------------------------------------------------------------
# Dead cells
# ----------------------------------------------------------------------------

def clock_cells(routed):
    """Cells of the clock network: every cell reached from a clock pin
    backwards through single-input cells and clock gates."""
    found = set()
    for name, (master, connections) in routed.instances.items():
        if master.kind not in ("register", "macro", "gate"):
            continue
        for pin in master.clocks:
            net = connections.get(pin)
            while net is not None:
                source = routed.driver.get(net)
                if source is None or source[0] == "port":
                    break
                if source[0] in found:
                    break
                driver, driver_connections = routed.instances[source[0]]
                if driver.kind == "gate":
                    found.add(source[0])
                    net = driver_connections.get(sorted(driver.clocks)[0]) if driver.clocks else None
                    continue
                if driver.kind != "logic" or len(driver.inputs) != 1:
                    break
                found.add(source[0])
                net = driver_connections[driver.inputs[0]]
    return found


def sweep(routed, patch, seeds=()):
    """Cells that drive nothing once the patch is applied. The seeds are
    removed registers, taken out first so that their own fan-in goes too.
    Returns the dead cells and the loads that are left."""
    loads = {net: set(pins) for net, pins in routed.loads.items()}
    for instance, pin, target in patch.reconnections:
        old = routed.instances[instance][1].get(pin)
        if old is not None and (instance, pin) in loads.get(old, set()):
            loads[old].discard((instance, pin))
    for instance, pin, net in patch.connections:
        master = routed.masters[patch.cells[instance]]
        if master.direction(pin) == "input":
            loads.setdefault(net, set()).add((instance, pin))
    for instance, pin, target in patch.reconnections:
        if target is not None:
            loads.setdefault(target, set()).add((instance, pin))

    # Spare cells drive nothing until a metal-only fix connects them.
    protected = clock_cells(routed) | {name for name in routed.instances if name.startswith(SPARE_PREFIX)}
    dead = []
    removed = set()
    for name in seeds:
        master, connections = routed.instances[name]
        removed.add(name)
        dead.append(name)
        for pin in master.inputs:
            net = connections.get(pin)
            if net is not None:
                loads.get(net, set()).discard((name, pin))
    candidates = set(routed.instances)
    while candidates:
        next_round = set()
        for name in sorted(candidates):
            if name in removed or name in protected:
                continue
            master, connections = routed.instances[name]
            if master.kind not in ("logic", "tie"):
                continue
            outputs = [connections.get(pin) for pin in master.outputs]
            if any(net is not None and loads.get(net) for net in outputs):
                continue
            removed.add(name)
            dead.append(name)
            for pin in master.inputs:
                net = connections.get(pin)
                if net is None:
                    continue
                loads.get(net, set()).discard((name, pin))
                source = routed.driver.get(net)
                if source and source[0] != "port" and not loads.get(net):
                    next_round.add(source[0])
        candidates = next_round
    return dead, loads


# ----------------------------------------------------------------------------
# Removed registers
# ----------------------------------------------------------------------------

def bypass_scan(routed, patch, register, scan_pin):
    """The next flop of the scan chain takes the removed flop's scan input,
    so the chain stays whole and is one flop shorter."""
    master, connections = routed.instances[register]
    chain_in = connections.get(scan_pin)
    if chain_in is None:
        return []
    bypassed = []
    for pin in master.outputs:
        for reader, reader_pin in routed.loads.get(connections.get(pin), []):
            if reader != "port" and reader_pin == scan_pin and routed.kind(reader) == "register":
                patch.reconnections.append((reader, reader_pin, chain_in))
                bypassed.append(reader)
    return bypassed


def live_readers(routed, register, loads, dead):
    """Endpoints still reached from a removed register's outputs."""
    master, connections = routed.instances[register]
    found = set()
    seen = set()
    stack = [connections.get(pin) for pin in master.outputs if connections.get(pin)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, ()):
            if instance in dead:
                continue
            if instance == "port":
                found.add(("port", pin))
                continue
            reader, reader_connections = routed.instances[instance]
            if reader.kind in ("logic", "tie"):
                stack.extend(reader_connections[output] for output in reader.outputs
                             if reader_connections.get(output))
            elif pin.split("[")[0] in reader.clocks:
                fail(f"removed register {register} reaches the clock pin {instance}/{pin}")
            else:
                found.add(("pin", instance, pin))
    return found


def release_removed(routed, new, patch, removed, new_points, gates, scan_pin, held):
    """Deletes the removed registers. Endpoints that still read one of them
    in the routed netlist, although the comparison finds their function
    unchanged, take the cone of the new netlist too."""
    bypassed = []
    for register in removed:
        if register not in routed.instances:
            fail(f"removed register {register} is not in the routed netlist")
        bypassed.extend(bypass_scan(routed, patch, register, scan_pin))

    routed_to_new = {}
    for gate, names in gates.items():
        for name in names:
            routed_to_new[name] = gate
    patched = set()
    while True:
        dead, loads = sweep(routed, patch, removed)
        readers = set()
        for register in removed:
            readers |= live_readers(routed, register, loads, set(dead))
        if not readers:
            return dead, bypassed, sorted(patched)
        keys = []
        for reader in sorted(readers):
            if reader[0] == "pin" and routed.kind(reader[1]) == "gate":
                reader = ("pin", routed_to_new.get(reader[1], reader[1]), reader[2])
            if reader not in new_points or reader in patched or reader[1] in held:
                fail(f"removed registers are still read at {describe(reader)}, "
                     "which the new netlist cannot drive")
            keys.append(reader)
        for key in keys:
            patch.endpoint(key, new_points[key], gates)
            patched.add(key)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\;\"{}]", text) else text


def free_prefix(routed, prefix):
    """A name prefix that no cell or net of the routed netlist uses, such as
    eco2_ on a layout that holds the cells of an earlier round."""
    names = list(routed.instances) + list(routed.driver) + list(routed.loads)
    stem = prefix.rstrip("_")
    round_number = 1
    candidate = prefix
    while any(name.startswith(candidate) for name in names):
        round_number += 1
        candidate = f"{stem}{round_number}_"
    return candidate


def write_patch(path, patch, dead):
    lines = []
    for name, master in patch.cells.items():
        lines.append(f"cell {tcl_word(name)} {master}")
    for net in patch.nets:
        lines.append(f"net {tcl_word(net)}")
    for instance, pin, net in patch.connections:
        lines.append(f"connect {tcl_word(instance)} {tcl_word(pin)} {tcl_word(net)}")
    for instance, pin, net in patch.reconnections:
        if net is None:
            lines.append(f"disconnect {tcl_word(instance)} {tcl_word(pin)}")
        else:
            lines.append(f"reconnect {tcl_word(instance)} {tcl_word(pin)} {tcl_word(net)}")
    for name in dead:
        lines.append(f"remove {tcl_word(name)}")
    for hookup in patch.hookups:
        lines.append(" ".join([hookup[0]] + [tcl_word(word) for word in hookup[1:]]))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the patch that takes a routed netlist "
                                     "from one synthesis to the function of another.")
    parser.add_argument("--base", required=True, help="synthesis netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="patch to write")
    parser.add_argument("--summary", required=True, help="figures to write, as JSON")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-input", default="SI", help="scan data pin of the routed flops")
    parser.add_argument("--delay-cells", nargs="*", default=["HB*"],
                        help="hold delay cells; no net behind one is reused")
    parser.add_argument("--xnor", default="XNOR2xp5_ASAP7_75t_L")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_L")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--mux", default="AO22x1_ASAP7_75t_L", help="A1 & A2 | B1 & B2, as a multiplexer")
    parser.add_argument("--differing", help="instances and ports whose inputs differ in function, "
                        "one a line, from an equivalence check of the two netlists")
    parser.add_argument("--sat", help="DIMACS SAT solver command, given the CNF and a proof file")
    parser.add_argument("--sat-seconds", type=float, default=120)
    parser.add_argument("--work", default=".", help="folder for the solver's files")
    args = parser.parse_args()

    masters = read_liberty(args.liberty)
    base = Netlist(args.base, masters)
    new = Netlist(args.new, masters)
    routed = Netlist(args.routed, masters)
    print(f"eco_patch: base {len(base.instances)} cells, new {len(new.instances)}, "
          f"routed {len(routed.instances)}")

    cones = Cones()
    prover = None
    if args.sat:
        Path(args.work).mkdir(parents=True, exist_ok=True)
        prover = Prover(cones, shlex.split(args.sat), args.work, args.sat_seconds)
    differing = None
    if args.differing:
        differing = set(Path(args.differing).read_text().split())
    result = compare(base, new, cones, prover, differing, args.seed)
    base_points, new_points = result["points"]
    print(f"eco_patch: {len(new_points)} endpoints, {len(result['structural'])} differ in structure, "
          f"{len(result['changed'])} in function, {len(result['proved_equal'])} proved equal, "
          f"{len(result['assumed_equal'])} equal in simulation only", flush=True)
    for key in result["changed"]:
        print(f"eco_patch: changed {describe(key)}")
    for key in result["assumed_equal"]:
        print(f"eco_patch: equal in {SIMULATION_WORDS * WORD_BITS} random vectors but not proved, "
              f"so patched: {describe(key)}")

    prefix = free_prefix(routed, args.prefix)
    print(f"eco_patch: new cells and nets are named {prefix}N and {prefix}net_N")
    patch = Patch(base, new, routed, cones, prover, prefix, args.buffer, args.delay_cells)
    added = AddedCells(patch, new, routed, result["registers_added"] + result["gates_added"])
    added.create()
    gates = routed_gate_clones(new, routed)
    points = result["changed"] + result["assumed_equal"]
    for key in points:
        patch.endpoint(key, new_points[key], gates)
    added.connect(new_points)
    for name in added.names:
        print(f"eco_patch: added {name} as {patch.cells[name]}")
    cells = {"xnor": args.xnor, "or": args.or_cell, "inv": args.inverter, "mux": args.mux}
    moved_alike, widened, held = reclock(base, new, routed, cones, prover, patch, result, cells)
    for register in moved_alike:
        print(f"eco_patch: {register} moves to a clock gate of equal enable, left on its own")
    for gate, registers in widened.items():
        print(f"eco_patch: enable of {gate} widened for {' '.join(registers)}")
    print(f"eco_patch: {len(held)} registers hold their value on a widened clock gate")
    removed = result["registers_removed"]
    dead, bypassed, readers = release_removed(routed, new, patch, removed, new_points, gates,
                                              args.scan_input, set(held))
    for register in removed:
        print(f"eco_patch: register {register} removed")
    for name in bypassed:
        print(f"eco_patch: scan chain bypasses a removed register at {name}/{args.scan_input}")
    for key in readers:
        print(f"eco_patch: {describe(key)} read a removed register, so patched")
    taps = patch.isolate_taps()
    dead, _ = sweep(routed, patch, removed)
    write_patch(args.patch, patch, dead)

    summary = {
        "endpoints": len(new_points),
        "structural_differences": len(result["structural"]),
        "functional_changes": len(result["changed"]),
        "proved_equal": len(result["proved_equal"]),
        "assumed_equal": len(result["assumed_equal"]),
        "changed": [describe(key) for key in result["changed"]],
        "patched_endpoints": len(points) + len(readers),
        "readers_of_removed_registers": [describe(key) for key in readers],
        "registers_removed": removed,
        "registers_added": result["registers_added"],
        "gates_added": result["gates_added"],
        "clock_hookups": [list(hookup[1:3]) for hookup in patch.hookups if hookup[0] == "clock"],
        "clock_moves_alike": moved_alike,
        "gates_widened": widened,
        "registers_held": len(held),
        "scan_bypassed_at": bypassed,
        "reconnections": len(patch.reconnections),
        "cells_added": len(patch.cells),
        "nets_added": len(patch.nets),
        "nets_reused": patch.reused,
        "tap_buffers": taps,
        "routed_nets_unlike_base": patch.mismatched,
        "nets_behind_delay_cells": patch.delayed,
        "cells_removed": len(dead),
        "removed": dead,
    }
    Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
    if prover:
        print(f"eco_patch: solver proved {prover.outcomes[True]} pairs equal, refuted {prover.outcomes[False]}, "
              f"left {prover.outcomes[None]} open")
    print(f"eco_patch: {len(result['registers_added'])} registers and {len(result['gates_added'])} clock gates added")
    print(f"eco_patch: {len(points) + len(readers)} endpoints patched, {len(patch.cells)} cells added, "
          f"{patch.reused} existing nets reused behind {taps} tap buffers, {len(dead)} dead cells removed "
          f"({len(removed)} of them registers)")


if __name__ == "__main__":
    main()
