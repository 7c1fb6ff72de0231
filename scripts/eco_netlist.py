#!/usr/bin/env python3
"""Netlist ECO"""

import argparse
import fnmatch
import gzip
import os
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

# Run under a fixed string-hash seed
# Python seeds the hashes of strings anew in each process, and the matching walks sets of net
# names, whose order follows those hashes. Two runs on the same netlists then wrote different,
# equally valid edit lists, and so different layouts. Under a fixed seed a rebuild repeats its edit
# list exactly.
if os.environ.get("PYTHONHASHSEED") != "0":
    os.environ["PYTHONHASHSEED"] = "0"
    os.execv(sys.executable, [sys.executable, *sys.argv])


class EcoError(Exception):
    pass


# Read pin directions from the LEFs
def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not directions:
        raise EcoError("no cell read from the LEFs")
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self._read(path, directions)

    def _declare(self, kind, text):
        match = re.match(r"\s*(\[(\d+):(\d+)\])?\s*(.*)$", text, re.S)
        names = [unescape(name) for name in match.group(4).split(",") if name.strip()]
        bits = []
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                bits += [f"{name}[{index}]" for index in range(low, high + step, step)]
            else:
                bits.append(name)
        if kind == "input":
            self.inputs.update(bits)
        elif kind == "output":
            self.outputs.update(bits)

    def _read(self, path, directions):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                self._declare(keyword, statement[len(keyword):])
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[unescape(left)] = unescape(right)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise EcoError(f"{path}: cannot read statement '{statement[:80]}'")
            master, name, pins_text = match.group(1), unescape(match.group(2)), match.group(3)
            if master not in directions:
                raise EcoError(f"{path}: cell {master} of {name} is in no LEF")
            pins = {}
            for pin, net in pin_pattern.findall(pins_text):
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = unescape(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise EcoError(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise EcoError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if self.aliases:
            raise EcoError(f"{path}: {len(self.aliases)} assign statements, which this script does not follow")

    def carry(self, prefix):
        """Leave out the cells of a name prefix, whose outputs then read as inputs."""
        names = [name for name in self.cells if name.startswith(prefix)]
        for name in names:
            master, pins = self.cells.pop(name)
            for pin, net in pins.items():
                if self.driver.get(net) == (name, pin):
                    del self.driver[net]
                    self.inputs.add(net)
                elif (name, pin) in self.loads.get(net, []):
                    self.loads[net].remove((name, pin))
        return len(names)


# Sort a cell master into its function
def function_of(master):
    match = re.match(r"^(.*?)x(p?\d+(p\d+)?)f?_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        return master
    return match.group(1)


SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BOUNDARY = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PATH = ("BUF", "HB1", "HB2", "HB3", "HB4", "INV", "CKINVDC")
INFERRED_GATE = "clockgate$"


# Find the nearest clock gate above each register and clock gate
def clock_parents(netlist):
    parents = {}
    for name, (master, pins) in netlist.cells.items():
        if not (SEQUENTIAL.match(master) or CLOCK_GATE.match(master)) or "CLK" not in pins:
            continue
        net = pins["CLK"]
        parent = None
        for _ in range(64):
            if net not in netlist.driver:
                if net not in netlist.inputs:
                    raise EcoError(f"{netlist.path}: the clock of {name} has no driver")
                break
            driver = netlist.driver[net][0]
            driver_master, driver_pins = netlist.cells[driver]
            if CLOCK_GATE.match(driver_master):
                parent = driver
                break
            if function_of(driver_master) not in CLOCK_PATH or "A" not in driver_pins:
                raise EcoError(f"{netlist.path}: the clock of {name} passes {driver_master} {driver}")
            net = driver_pins["A"]
        else:
            raise EcoError(f"{netlist.path}: the clock of {name} passes over 64 cells")
        parents[name] = parent
    return parents


# Collect the registers below each clock gate, through nested gates
def gate_groups(netlist, parents, skipped=()):
    groups = {name: set() for name, (master, _) in netlist.cells.items() if CLOCK_GATE.match(master)}
    for name, parent in parents.items():
        if name in groups or name in skipped:
            continue
        while parent is not None:
            groups[parent].add(name)
            parent = parents[parent]
    return {gate: frozenset(flops) for gate, flops in groups.items()}


def rename_cells(netlist, mapping):
    netlist.cells = {mapping.get(name, name): cell for name, cell in netlist.cells.items()}
    netlist.driver = {net: (mapping.get(name, name), pin) for net, (name, pin) in netlist.driver.items()}
    for net, loads in netlist.loads.items():
        netlist.loads[net] = [(mapping.get(name, name), pin) for name, pin in loads]


def read_functions(lib_paths):
    """Output functions of the combinational cells, as Python expressions of their input pins."""
    functions = {}
    for path in lib_paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin_match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*?)function\s*:\s*\"([^\"]+)\"", body):
                expression = pin_match.group(3)
                if "IQ" in expression:
                    continue
                expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions.setdefault(cell, {})[pin_match.group(1)] = compile(expression.strip(), cell, "eval")
    if not functions:
        raise EcoError("no cell function read from the Liberty files")
    return functions


class Simulator:
    """Gives each net a signature, its values over many input patterns.

    Leaves (ports, and the outputs of registers, macros and clock gates) get the same
    values by name in every netlist, so that nets of equal function get equal signatures.
    A quarter of the patterns is random. The others give all bits of one index a shared
    value with sparse noise, so that buses often agree and comparators of buses and of
    small constants switch.
    """

    def __init__(self, functions, words=2048, seed=1):
        self.functions = functions
        self.width = 4 * words
        self.mask = (1 << self.width) - 1
        self.words = words
        self.seed = seed
        self.leaves = {}
        random_source = random.Random(seed)
        self.shared = {}
        self.random_source = random_source
        self.forced = {}

    def _shared(self, index):
        if index not in self.shared:
            draw = self.random_source.getrandbits
            self.shared[index] = (draw(self.words), draw(self.words))
        return self.shared[index]

    def leaf(self, key):
        if key in self.leaves:
            return self.leaves[key]
        if key[0] == "const":
            value = self.mask if key[1] == "1" else 0
            self.leaves[key] = value
            return value
        index_match = re.search(r"\[(\d+)\](?!.*\[)", key[1] + ("/" + key[2] if key[0] == "cell" else ""))
        index = int(index_match.group(1)) if index_match else -1
        local = random.Random(f"{self.seed}:{key}")
        draw = local.getrandbits
        words = self.words
        shared_one, shared_two = self._shared(index)
        sparse = draw(words) & draw(words) & draw(words) & draw(words)
        plain = draw(words)
        low = draw(words) & draw(words) & draw(words)
        high = draw(words) | draw(words) | draw(words)
        value = plain | ((shared_one ^ sparse) << words) | (low << (2 * words)) | ((shared_two & high) << (3 * words))
        self.leaves[key] = value
        return value

    def gate(self, netlist, net, lookup):
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        inputs = {input_pin: lookup(pins[input_pin]) for input_pin in netlist.cell_inputs(name) if input_pin in pins}
        return eval(self.functions[master][pin], {}, inputs) & self.mask

    def run(self, netlist, overrides=None):
        values = dict(overrides or {})
        mask = self.mask
        functions = self.functions

        def value_of(net):
            if net in values:
                return values[net]
            if net in ("1'b0", "1'b1"):
                result = self.leaf(("const", net[-1]))
            elif net not in netlist.driver:
                if net in netlist.inputs:
                    result = self.leaf(("port", net))
                else:
                    raise EcoError(f"{netlist.path}: net {net} has no driver")
            else:
                name, pin = netlist.driver[net]
                master, pins = netlist.cells[name]
                if BOUNDARY.match(master):
                    result = self.forced.get((name, pin), None)
                    if result is None:
                        result = self.leaf(("cell", name, pin))
                elif master not in functions or pin not in functions[master]:
                    raise EcoError(f"{netlist.path}: no function for {master}/{pin}")
                else:
                    inputs = {input_pin: value_of(pins[input_pin]) for input_pin in netlist.cell_inputs(name)
                              if input_pin in pins}
                    result = eval(functions[master][pin], {}, inputs) & mask
            values[net] = result
            self.order.append(net)
            return result

        self.order = []
        sys.setrecursionlimit(200000)
        for net in list(netlist.driver):
            value_of(net)
        return values


def attach_inputs(netlist, directions):
    inputs = {}
    for name, (master, pins) in netlist.cells.items():
        inputs[name] = {pin for pin in pins if directions[master].get(pin) == "INPUT"}
    netlist.cell_inputs = lambda name: inputs[name]


# Endpoints: inputs of registers, macros and clock gates, and output ports
def endpoints(netlist):
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if not BOUNDARY.match(master):
            continue
        for pin in netlist.cell_inputs(name):
            if pin in ("SI", "SE") and SEQUENTIAL.match(master):
                continue
            if pin in pins:
                result[(name, pin)] = pins[pin]
    for port in netlist.outputs:
        result[("port", port)] = port
    return result


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="netlist ECO from two synthesized netlists")
    parser.add_argument("--base", required=True, type=Path, help="netlist of the layout to change")
    parser.add_argument("--new", required=True, type=Path, help="netlist of the changed RTL")
    parser.add_argument("--lef", required=True, action="append", help="cell and macro LEFs")
    parser.add_argument("--lib", required=True, action="append", help="cell Liberty files")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True, type=Path, help="Tcl edit list to write")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports that the layout added logic to, such as scan outputs")
    parser.add_argument("--exact", action="append", default=[],
                        help="registers whose new logic is copied whole, with no net matched by its values")
    parser.add_argument("--rebuild", action="append", default=[],
                        help="registers whose new logic is built for them alone, with no base net driven anew")
    parser.add_argument("--patterns", type=int, default=8192,
                        help="simulated input patterns, a multiple of 4, that give each net its signature")
    parser.add_argument("--carry", action="append", default=[],
                        help="name prefix of layout cells that the edit leaves as they are, such as spare cells")
    args = parser.parse_args()

    try:
        directions = read_directions(args.lef)
        functions = read_functions(args.lib)
        print(f"eco: {len(functions)} cell functions read")
        print(f"eco: reading {args.base}")
        base = Netlist(args.base, directions)
        for prefix in args.carry:
            carried = base.carry(prefix)
            if carried == 0:
                raise EcoError(f"no cell of {args.base} is named {prefix}*")
            print(f"eco: {carried} cells named {prefix}* carried through unchanged")
        print(f"eco: reading {args.new}")
        new = Netlist(args.new, directions)
        for netlist in (base, new):
            attach_inputs(netlist, directions)

        # Match the clock gates by the registers that they clock
        # Synthesis numbers its inferred gates anew on every run, so names say nothing. A new gate
        # takes the name of the base gate that clocks the same kept registers. One that matches
        # none is left out of the edit, and its registers keep their base clock and are compared
        # by next state below. A base gate whose registers lost their gate stays in the layout.
        base_parents = clock_parents(base)
        new_parents = clock_parents(new)
        added_flops = {name for name in new_parents
                       if not CLOCK_GATE.match(new.cells[name][0]) and name not in base.cells}
        base_groups = gate_groups(base, base_parents)
        new_groups = gate_groups(new, new_parents, added_flops)
        base_by_group = {flops: gate for gate, flops in base_groups.items() if flops}
        gate_names = {}
        for gate, flops in sorted(new_groups.items()):
            match = base_by_group.get(flops)
            if match is not None:
                gate_names[gate] = match
        by_name = 0
        taken = set(gate_names.values())
        for gate in sorted(new_groups):
            if gate not in gate_names and not gate.startswith(INFERRED_GATE) and gate in base_groups \
                    and gate not in taken:
                gate_names[gate] = gate
                taken.add(gate)
                by_name += 1
        unmatched = sorted(gate for gate in new_groups if gate not in gate_names)
        for gate in unmatched:
            if not new_groups[gate]:
                raise EcoError(f"the change adds clock gate {gate} for new flip-flops alone, "
                               "and a new flip-flop must join a clock leaf of the layout")
            gate_names[gate] = f"{args.prefix}:unmatched:{gate}"
        for name in sorted(added_flops):
            parent = new_parents[name]
            if parent is not None and parent in unmatched:
                raise EcoError(f"new flip-flop {name} is clocked by {parent}, which matches no gate of the layout")
        renamed = sum(1 for gate, base_gate in gate_names.items() if gate != base_gate)
        print(f"eco: {len(new_groups) - len(unmatched)} of {len(new_groups)} new clock gates match a base gate "
              f"({by_name} by name alone, {renamed} renamed), {len(unmatched)} left out, "
              f"{len(base_groups) - len(taken)} base gates kept without a counterpart")
        rename_cells(new, gate_names)
        new_parents = {gate_names.get(name, name): gate_names.get(parent, parent)
                       for name, parent in new_parents.items()}
        unmatched_gates = {gate_names[gate] for gate in unmatched}
        attach_inputs(new, directions)

        # Simulate both netlists on the same leaf values
        # Nets are matched by function rather than by structure, since synthesis of the changed RTL
        # restructures logic that did not change. A net of the new netlist is taken from the layout
        # wherever a layout net has the same values, and sign-off's equivalence proof checks the
        # result.
        if args.patterns < 4 or args.patterns % 4:
            raise EcoError(f"--patterns {args.patterns} is not a positive multiple of 4")
        simulator = Simulator(functions, words=args.patterns // 4)
        print(f"eco: simulating both netlists on {simulator.width} patterns")
        base_values = simulator.run(base)
        new_values = simulator.run(new)

        # Index the base nets by signature, preferring a net that a logic gate or a leaf drives
        by_value = {}
        for net, value in base_values.items():
            if net in base.driver:
                master = base.cells[base.driver[net][0]][0]
                if function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                    continue
            by_value.setdefault(value, net)

        # Registers, macros and clock gates that the change adds or removes
        base_boundary = {name for name, (master, _) in base.cells.items() if BOUNDARY.match(master)}
        new_boundary = {name for name, (master, _) in new.cells.items() if BOUNDARY.match(master)}
        removed = sorted(name for name in base_boundary - new_boundary if not CLOCK_GATE.match(base.cells[name][0]))
        added = sorted(new_boundary - base_boundary - unmatched_gates)
        for name in added:
            master = new.cells[name][0]
            if not SEQUENTIAL.match(master):
                raise EcoError(f"the change adds {master} {name}, which only a new flip-flop may be")
        if removed:
            raise EcoError(f"the change removes {len(removed)} registers or macros, such as {removed[0]}")

        # Find the endpoints whose logic changed
        def value(net, values):
            if net in ("1'b0", "1'b1"):
                return simulator.leaf(("const", net[-1]))
            if net not in values:
                return simulator.leaf(("port", net))
            return values[net]

        # Mark the logic that the added flip-flops feed
        # Nets that read an added flip-flop have no counterpart in the base, and a match by
        # signature alone could hide a difference that few patterns show, so they are always built.
        tainted = set()
        frontier = [net for name in added for pin, net in new.cells[name][1].items()
                    if directions[new.cells[name][0]].get(pin) == "OUTPUT"]
        while frontier:
            net = frontier.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for name, pin in new.loads.get(net, []):
                master, pins = new.cells[name]
                if BOUNDARY.match(master):
                    continue
                for output_pin, output_net in pins.items():
                    if directions[master].get(output_pin) == "OUTPUT":
                        frontier.append(output_net)
        print(f"eco: {len(tainted)} nets read the added flip-flops")

        def is_exact(name):
            return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exact)

        def is_rebuilt(name):
            return is_exact(name) or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.rebuild)

        # Work out the next state of every register
        # A register behind clock gates takes D only while every gate on its clock path is open,
        # and holds Q otherwise. Registers are compared by that next state, so that a gate in one
        # netlist and a multiplexer in the other compare equal where the function is the same. The
        # test enable of the gates is left out, since scan_en is low in operation.
        mask = simulator.mask

        def chain_enable(netlist, parents, values, gate):
            result = mask
            while gate is not None:
                result &= value(netlist.cells[gate][1]["ENA"], values)
                gate = parents[gate]
            return result

        def q_value(name):
            master = new.cells[name][0] if name in new.cells else base.cells[name][0]
            if directions[master].get("QN") == "OUTPUT":
                return ~simulator.leaf(("cell", name, "QN")) & mask
            return simulator.leaf(("cell", name, "Q"))

        def is_register(netlist, name):
            return name in netlist.cells and SEQUENTIAL.match(netlist.cells[name][0]) is not None

        base_enable = {}
        new_next = {}
        for name, parent in new_parents.items():
            if CLOCK_GATE.match(new.cells[name][0]) or "D" not in new.cells[name][1]:
                continue
            join = base_parents.get(name) if name in base_parents else parent
            base_enable[name] = chain_enable(base, base_parents, base_values, join)
            enable = chain_enable(new, new_parents, new_values, parent)
            d_value = value(new.cells[name][1]["D"], new_values)
            new_next[name] = ((enable & d_value) | (~enable & q_value(name))) & mask

        def base_next(name, d_value):
            enable = base_enable[name]
            return ((enable & d_value) | (~enable & q_value(name))) & mask

        base_ends = endpoints(base)
        new_ends = endpoints(new)
        changed = []
        for key, net in sorted(new_ends.items()):
            name, pin = key
            if name == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.inserted_port):
                continue
            if name != "port" and (CLOCK_GATE.match(new.cells[name][0]) or (is_register(new, name) and pin == "CLK")):
                continue
            if name in added or (is_rebuilt(name) and pin == "D"):
                changed.append(key)
            elif key not in base_ends:
                raise EcoError(f"endpoint {name}/{pin} is new on a kept cell")
            elif net in tainted:
                changed.append(key)
            elif is_register(new, name) and pin == "D":
                if base_next(name, value(base_ends[key], base_values)) != new_next[name]:
                    changed.append(key)
            elif value(base_ends[key], base_values) != value(net, new_values):
                changed.append(key)
        print(f"eco: {len(changed)} endpoints differ, registers compared by next state")

        # Look for base nets that the change only modifies
        # With the added flip-flops at 0, a net that reads them has the function that it had
        # before the change. Where a base net has that function, the new logic drives that net
        # in its place and all that the net feeds is kept. The first such net on each path from
        # the added flip-flops is taken, and the whole base netlist is simulated with them to
        # see which endpoints still differ.
        simulator.forced = {(name, pin): 0 for name in added for pin, net in new.cells[name][1].items()
                            if directions[new.cells[name][0]].get(pin) == "OUTPUT"}
        cofactor = simulator.run(new)
        simulator.forced = {}
        candidates = {}
        for net in tainted:
            signature = cofactor[net]
            if signature in (0, simulator.mask) or signature not in by_value:
                continue
            match = by_value[signature]
            if match in base.driver and not BOUNDARY.match(base.cells[base.driver[match][0]][0]):
                candidates[net] = match

        # Try each candidate alone on the base netlist, forward from its net only, and keep those
        # that mend some changed endpoints and spoil none. The cheapest are taken first.
        base_values = simulator.run(base)
        position = {net: index for index, net in enumerate(simulator.order)}
        fanout = defaultdict(list)
        for name, (master, pins) in base.cells.items():
            if BOUNDARY.match(master):
                continue
            outputs = [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"]
            for pin in base.cell_inputs(name):
                if pin in pins:
                    fanout[pins[pin]].extend(outputs)
        ends_by_net = defaultdict(list)
        for key, net in base_ends.items():
            ends_by_net[net].append(key)
        # Hold the inputs of the base clock gates, which the edit leaves alone
        wanted = {}
        for key, net in base_ends.items():
            name, pin = key
            if name != "port" and CLOCK_GATE.match(base.cells[name][0]):
                wanted[key] = value(net, base_values)
            elif name != "port" and is_register(base, name) and pin == "CLK":
                continue
            elif name in new_next and pin == "D":
                wanted[key] = new_next[name]
            elif key in new_ends:
                wanted[key] = value(new_ends[key], new_values)
        changed_set = set(changed)

        def observed(key, overlay_value):
            if key[0] in new_next and key[1] == "D":
                return base_next(key[0], overlay_value)
            return overlay_value

        def propagate(overrides):
            overlay = dict(overrides)
            seen = set(overrides)
            frontier = list(overrides)
            while frontier:
                net = frontier.pop()
                for output in fanout.get(net, []):
                    if output not in seen:
                        seen.add(output)
                        frontier.append(output)
            lookup = lambda net: overlay[net] if net in overlay else value(net, base_values)
            for net in sorted(seen - set(overrides), key=lambda net: position.get(net, 0)):
                if net in base.driver:
                    overlay[net] = simulator.gate(base, net, lookup)
            return overlay

        def judge(overrides):
            overlay = propagate(overrides)
            mended = set()
            spoiled = set()
            for net, overlay_value in overlay.items():
                for key in ends_by_net.get(net, []):
                    if key not in wanted:
                        continue
                    seen_value = observed(key, overlay_value)
                    if key in changed_set and seen_value == wanted[key]:
                        mended.add(key)
                    elif key not in changed_set and seen_value != wanted[key]:
                        spoiled.add(key)
            return mended, spoiled

        cost = {}

        def cone_cost(net, seen):
            if net in seen or net not in tainted or net not in new.driver:
                return 0
            seen.add(net)
            name, pin = new.driver[net]
            master, pins = new.cells[name]
            if BOUNDARY.match(master):
                return 0
            return 1 + sum(cone_cost(pins[input_pin], seen) for input_pin in new.cell_inputs(name) if input_pin in pins)

        scored = []
        for net, base_net in candidates.items():
            mended, spoiled = judge({base_net: new_values[net]})
            if mended and not spoiled:
                scored.append((cone_cost(net, set()), net, base_net, mended))
        scored.sort(key=lambda entry: (entry[0], -len(entry[3])))
        substitutions = {}
        covered = set()
        for entry_cost, net, base_net, mended in scored:
            if mended <= covered or base_net in substitutions:
                continue
            trial = dict(substitutions)
            trial[base_net] = net
            mended_all, spoiled_all = judge({target: new_values[source] for target, source in trial.items()})
            if spoiled_all or not mended <= mended_all:
                continue
            substitutions = trial
            covered = mended_all
        if substitutions:
            still = [key for key in changed if key[0] in added or (is_rebuilt(key[0]) and key[1] == "D")
                     or key not in covered]
            print(f"eco: {len(substitutions)} base nets take new drivers, {len(still)} endpoints still differ")
            changed = still

        # Build each changed endpoint's logic from matched nets and new gates
        new_gates = {}
        inverted = {}
        order = []

        # Write a net as two layout nets and one gate where the values allow it
        # Synthesis of the changed RTL often merges new logic into an old function, such as a
        # mask into a comparator, so that no net of its own has the old function. The nets of
        # its cone that match a layout net are tried as one input of an AND or OR, and a layout
        # net is sought for the other.
        layout_values = [(value, net) for value, net in by_value.items() if value not in (0, simulator.mask)]

        def matched_cone(net, limit=48):
            found = []
            seen = set()
            frontier = [net]
            while frontier and len(found) < limit:
                current = frontier.pop(0)
                if current in seen or current not in new.driver:
                    continue
                seen.add(current)
                name, pin = new.driver[current]
                master, pins = new.cells[name]
                for input_pin in sorted(new.cell_inputs(name)):
                    input_net = pins.get(input_pin)
                    if input_net is None or input_net in tainted or input_net in seen:
                        continue
                    if value(input_net, new_values) in by_value:
                        found.append(input_net)
                        seen.add(input_net)
                    elif not BOUNDARY.match(new.cells[new.driver[input_net][0]][0]) if input_net in new.driver else False:
                        frontier.append(input_net)
            return found

        def layout_source(net):
            return ["old", *base.driver[net]] if net in base.driver else ["port", net]

        def decompose(net):
            target = new_values[net]
            mask = simulator.mask
            for input_net in matched_cone(net):
                input_value = value(input_net, new_values)
                for input_inverted in (False, True):
                    first = ~input_value & mask if input_inverted else input_value
                    for gate_master in ("AND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"):
                        is_and = gate_master.startswith("AND")
                        if is_and and target & ~first:
                            continue
                        if not is_and and first & ~target:
                            continue
                        for other_value, other_net in layout_values:
                            if is_and:
                                if other_value & first == target:
                                    other_inverted = False
                                elif ~other_value & first & mask == target:
                                    other_inverted = True
                                else:
                                    continue
                            else:
                                if other_value | first == target:
                                    other_inverted = False
                                elif (~other_value & mask) | first == target:
                                    other_inverted = True
                                else:
                                    continue
                            inputs = []
                            for inverted_value, value_source in ((input_inverted, layout_source(by_value[input_value])),
                                                                 (other_inverted, layout_source(other_net))):
                                if inverted_value:
                                    inverter = f"{args.prefix}_{len(new_gates)}"
                                    new_gates[("inverter", inverter)] = inverter
                                    order.append((inverter, "INVx1_ASAP7_75t_R", [("A", value_source)]))
                                    value_source = ["new", inverter, "Y"]
                                inputs.append(value_source)
                            gate = f"{args.prefix}_{len(new_gates)}"
                            new_gates[("decomposed", net)] = gate
                            order.append((gate, gate_master, [("A", inputs[0]), ("B", inputs[1])]))
                            return ["new", gate, "Y"]
            return None

        def source(net, exact=False):
            if net in ("1'b0", "1'b1"):
                return ["const", net[-1]]
            if net in new.inputs and net not in new.driver:
                return ["port", net]
            name, pin = new.driver[net]
            master, pins = new.cells[name]
            if name in added:
                return ["new", name, pin]
            if exact and BOUNDARY.match(master):
                return ["old", name, pin]
            signature = new_values[net]
            if signature in by_value and net not in tainted and not exact:
                match = by_value[signature]
                if match in base.driver:
                    return ["old", *base.driver[match]]
                return ["port", match]
            if BOUNDARY.match(master):
                raise EcoError(f"{name}/{pin} of the new netlist matches no base net")
            inverse = ~signature & simulator.mask
            if inverse in by_value and net not in inverted and net not in tainted and not exact:
                match = by_value[inverse]
                match_source = ["old", *base.driver[match]] if match in base.driver else ["port", match]
                gate = f"{args.prefix}_{len(new_gates)}"
                new_gates[("inverse", net)] = gate
                inverted[net] = gate
                order.append((gate, "INVx1_ASAP7_75t_R", [("A", match_source)]))
            if net in inverted and not exact:
                return ["new", inverted[net], "Y"]
            if function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                return source(pins["A"], exact)
            if not exact and net not in tainted and (name, exact) not in new_gates:
                if ("decomposed", net) in new_gates:
                    return ["new", new_gates[("decomposed", net)], "Y"]
                found = decompose(net)
                if found:
                    return found
            if (name, exact) not in new_gates:
                inputs = [(input_pin, source(pins[input_pin], exact)) for input_pin in sorted(new.cell_inputs(name))
                          if input_pin in pins]
                gate = f"{args.prefix}_{len(new_gates)}"
                new_gates[(name, exact)] = gate
                order.append((gate, master, inputs))
            return ["new", new_gates[(name, exact)], pin]

        # Build the D input of a register whose next state changes
        # The register keeps its base clock, so it must take the new next state whenever that
        # clock is open and may never need it while the clock is closed. Where the new netlist
        # gates the register where the base does not, its new D alone is not enough, and the
        # new enable and the register's own output are put in front as a multiplexer.
        def add_gate(key, master, inputs):
            gate = f"{args.prefix}_{len(new_gates)}"
            new_gates[key] = gate
            order.append((gate, master, inputs))
            return ["new", gate, "Y"]

        def register_input(name, exact):
            d_net = new.cells[name][1]["D"]
            enable = base_enable[name]
            next_value = new_next[name]
            own = q_value(name)
            if (next_value ^ own) & ~enable & mask:
                raise EcoError(f"{name}: the next state changes while the layout's clock gate of this register "
                               "is closed, so that the gate's enable would have to change too")
            if not (value(d_net, new_values) ^ next_value) & enable & mask:
                return source(d_net, exact)
            enables = []
            gate = new_parents[name]
            while gate is not None:
                enables.append(source(new.cells[gate][1]["ENA"], exact))
                gate = new_parents[gate]
            joined = enables[0]
            for other in enables[1:]:
                joined = add_gate(("enable", name, len(order)), "AND2x2_ASAP7_75t_R", [("A", joined), ("B", other)])
            output = ["new", name, "QN"] if name in added else ["old", name, "QN"]
            held = add_gate(("held", name), "INVx1_ASAP7_75t_R", [("A", output)])
            closed = add_gate(("closed", name), "INVx1_ASAP7_75t_R", [("A", joined)])
            return add_gate(("multiplexer", name), "AO22x1_ASAP7_75t_R",
                            [("A1", joined), ("A2", source(d_net, exact)), ("B1", closed), ("B2", held)])

        redrives = []
        for base_net, net in sorted(substitutions.items()):
            redrives.append((["old", *base.driver[base_net]], source(net)))

        connections = []
        registers = []
        for name in added:
            master, pins = new.cells[name]
            registers.append((name, master, source(pins["CLK"])))
        for name, pin in changed:
            if name in added and pin == "CLK":
                continue
            if name == "port":
                raise EcoError(f"output port {pin} changed, which the layout edit does not handle")
            if name in new_next and pin == "D":
                connections.append((["pin", name, pin], register_input(name, is_exact(name))))
            else:
                connections.append((["pin", name, pin], source(new.cells[name][1][pin], is_exact(name))))
    except EcoError as error:
        print(f"eco: ERROR: {error}", file=sys.stderr)
        return 1

    # Write the edit list
    lines = [f"# generated by scripts/eco_netlist.py from {args.base.name} and {args.new.name}"]
    lines.append("set eco_gates {")
    for gate, master, inputs in order:
        pins = " ".join("{" + pin + " {" + " ".join(tcl_word(word) for word in src) + "}}" for pin, src in inputs)
        lines.append(f"  {{{gate} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name, master, clock in registers:
        lines.append(f"  {{{tcl_word(name)} {master} {{{' '.join(tcl_word(word) for word in clock)}}}}}")
    lines.append("}")
    lines.append("set eco_redrives {")
    for target, src in redrives:
        lines.append("  {{" + " ".join(tcl_word(word) for word in target) + "} {"
                     + " ".join(tcl_word(word) for word in src) + "}}")
    lines.append("}")
    lines.append("set eco_connections {")
    for target, src in connections:
        lines.append("  {{" + " ".join(tcl_word(word) for word in target) + "} {"
                     + " ".join(tcl_word(word) for word in src) + "}}")
    lines.append("}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")

    print(f"eco: {len(changed)} endpoints rebuilt, {len(redrives)} base nets driven anew, "
          f"{len(added)} flip-flops added, {len(order)} gates added")
    for target, src in connections:
        print(f"eco: connect {'/'.join(target[1:])} to {' '.join(src)}")
    print(f"eco: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
