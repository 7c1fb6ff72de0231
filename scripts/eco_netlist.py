#!/usr/bin/env python3
"""Netlist ECO"""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path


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


# Sort a cell master into its function
def function_of(master):
    match = re.match(r"^(.*?)x(p?\d+(p\d+)?)f?_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        return master
    return match.group(1)


SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BOUNDARY = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)")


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
    args = parser.parse_args()

    try:
        directions = read_directions(args.lef)
        functions = read_functions(args.lib)
        print(f"eco: {len(functions)} cell functions read")
        print(f"eco: reading {args.base}")
        base = Netlist(args.base, directions)
        print(f"eco: reading {args.new}")
        new = Netlist(args.new, directions)
        for netlist in (base, new):
            attach_inputs(netlist, directions)

        # Simulate both netlists on the same leaf values
        # Nets are matched by function rather than by structure, since synthesis of the changed RTL
        # restructures logic that did not change. A net of the new netlist is taken from the layout
        # wherever a layout net has the same values, and sign-off's equivalence proof checks the
        # result.
        simulator = Simulator(functions)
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
        removed = sorted(base_boundary - new_boundary)
        added = sorted(new_boundary - base_boundary)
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

        base_ends = endpoints(base)
        new_ends = endpoints(new)
        changed = []
        for key, net in sorted(new_ends.items()):
            if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.inserted_port):
                continue
            if key[0] in added or (is_rebuilt(key[0]) and key[1] == "D"):
                changed.append(key)
            elif key not in base_ends:
                raise EcoError(f"endpoint {key[0]}/{key[1]} is new on a kept cell")
            elif net in tainted or value(base_ends[key], base_values) != value(net, new_values):
                changed.append(key)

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
        wanted = {key: value(net, new_values) for key, net in new_ends.items() if key in base_ends}
        changed_set = set(changed)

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
                    if key in changed_set and overlay_value == wanted[key]:
                        mended.add(key)
                    elif key not in changed_set and overlay_value != wanted[key]:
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
