#!/usr/bin/env python3
# ============================================================================
# patch.py   functional patch from the golden netlist
# ============================================================================

import argparse
import fnmatch
import gzip
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+&|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token == "0":
            node = ("const", 0)
        elif token == "1":
            node = ("const", 1)
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in '{text}'")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values) ^ MASK
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 1
            index = match.end()
            while depth and index < len(text):
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[match.end():index]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                start = pin.end()
                depth = 1
                end = start
                while depth and end < len(body):
                    if body[end] == "{":
                        depth += 1
                    elif body[end] == "}":
                        depth -= 1
                    end += 1
                pin_body = body[start:end]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "internal",
                    "function": parse_expression(function.group(1)) if function and not sequential else None,
                    "clock": bool(re.search(r"\bclock\s*:\s*true", pin_body)),
                }
            cells.setdefault(name, {"sequential": sequential, "pins": pins})
    return cells


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells, macros):
        self.masters = {}
        self.places = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.port_nets = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "I":
                    self.masters[fields[1]] = fields[2]
                    self.places[fields[1]] = (int(fields[3]), int(fields[4]))
                elif fields[0] == "C":
                    self.pins[fields[1]][fields[2]] = fields[3]
                elif fields[0] == "P":
                    self.ports[fields[1]] = (fields[2], fields[3])
                    self.port_nets.setdefault(fields[2], []).append(fields[1])
        for inst, pins in self.pins.items():
            master = self.masters[inst]
            if master in macros:
                directions = macros[master]
            elif master in cells:
                directions = {pin: data["direction"] for pin, data in cells[master]["pins"].items()}
            else:
                raise SystemExit(f"no Liberty or LEF view of {master} ({inst})")
            for pin, net in pins.items():
                if pin not in directions:
                    raise SystemExit(f"{master} has no pin {pin} ({inst})")
                if directions[pin] == "output":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, (net, direction) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("PORT", port)
            else:
                self.loads[net].append(("PORT", port))


def macro_directions(lef_paths):
    macros = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    macros[macro] = {}
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                    macros[macro][pin] = "input"
                elif fields[0] == "DIRECTION" and pin:
                    macros[macro][pin] = fields[1].lower()
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    return macros


# ----------------------------------------------------------------------------
# Random simulation from shared cut points
# ----------------------------------------------------------------------------

def compile_function(node, inputs):
    def text(node):
        kind = node[0]
        if kind == "pin":
            return f"v{inputs.index(node[1])}"
        if kind == "const":
            return "M" if node[1] else "0"
        if kind == "not":
            return f"({text(node[1])} ^ M)"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({text(node[1])} {operator} {text(node[2])})"
    arguments = ", ".join(f"v{index}" for index in range(len(inputs)))
    return eval(f"lambda M, {arguments}: {text(node)}" if inputs else f"lambda M: {text(node)}")


def function_inputs(node, found=None):
    found = [] if found is None else found
    if node[0] == "pin":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] in ("and", "or", "xor"):
        function_inputs(node[1], found)
        function_inputs(node[2], found)
    elif node[0] == "not":
        function_inputs(node[1], found)
    return found


class Simulator:
    """Combinational cells in order, each output a compiled function."""

    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cuts = []
        self.steps = []
        compiled = {}
        state = {}
        order = []
        for start in netlist.driver:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise SystemExit(f"combinational loop through {net}")
                state[net] = 1
                stack.append((net, True))
                inst, pin = netlist.driver[net]
                if inst == "PORT":
                    continue
                master = netlist.masters[inst]
                if master in macros or cells[master]["sequential"]:
                    continue
                for input_pin in function_inputs(cells[master]["pins"][pin]["function"]):
                    input_net = netlist.pins[inst].get(input_pin)
                    if input_net in netlist.driver and state.get(input_net) != 2:
                        stack.append((input_net, False))
        for net in order:
            inst, pin = netlist.driver[net]
            if inst == "PORT":
                self.cuts.append((net, ("port", pin)))
                continue
            master = netlist.masters[inst]
            if master in macros or cells[master]["sequential"]:
                self.cuts.append((net, ("cut", inst, pin)))
                continue
            node = cells[master]["pins"][pin]["function"]
            inputs = function_inputs(node)
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(node, inputs)
            nets = [netlist.pins[inst].get(input_pin) for input_pin in inputs]
            self.steps.append((net, compiled[key], nets))

    def run(self, cut_values, mask):
        values = {None: 0}
        for net, key in self.cuts:
            values[net] = cut_values(key)
        for net, function, nets in self.steps:
            values[net] = function(mask, *[values.get(input_net, 0) for input_net in nets])
        del values[None]
        return values


def endpoints(netlist, cells, macros):
    """Data pins of registers, clock gates and macros, and output ports."""
    result = {}
    for inst, pins in netlist.pins.items():
        master = netlist.masters[inst]
        if master in macros:
            for pin, net in pins.items():
                if macros[master].get(pin) == "input" and pin != "clk":
                    result[(inst, pin)] = net
        elif cells[master]["sequential"]:
            for pin, net in pins.items():
                data = cells[master]["pins"][pin]
                if data["direction"] == "input" and not data["clock"] and pin not in ("SE", "SI"):
                    result[(inst, pin)] = net
    for port, (net, direction) in netlist.ports.items():
        if direction == "OUTPUT":
            result[("PORT", port)] = net
    return result


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def truth_cover(node, inputs):
    rows = []
    for row in range(1 << len(inputs)):
        values = {name: (MASK if (row >> index) & 1 else 0) for index, name in enumerate(inputs)}
        if evaluate(node, values) & 1:
            rows.append("".join("1" if (row >> index) & 1 else "0" for index in range(len(inputs))))
    return rows


def write_blif(path, netlist, cells, macros, inputs, outputs):
    """Combinational view: cut points are inputs, endpoints are outputs."""
    covers = {}
    with open(path, "w") as out:
        out.write(".model patched\n")
        out.write(".inputs " + " ".join(inputs) + "\n")
        out.write(".outputs " + " ".join(f"po:{name}" for name in sorted(outputs)) + "\n")
        for net, (inst, pin) in netlist.driver.items():
            if inst == "PORT":
                out.write(f".names in:port:{pin} n:{net}\n1 1\n")
                continue
            master = netlist.masters[inst]
            if master in macros or cells[master]["sequential"]:
                out.write(f".names in:cut:{inst}/{pin} n:{net}\n1 1\n")
                continue
            node = cells[master]["pins"][pin]["function"]
            names = function_inputs(node)
            key = (master, pin)
            if key not in covers:
                covers[key] = truth_cover(node, names)
            pins = [netlist.pins[inst].get(name) for name in names]
            sources = [f"n:{net_name}" if net_name in netlist.driver else "const0" for net_name in pins]
            out.write(".names " + " ".join(sources + [f"n:{net}"]) + "\n")
            for row in covers[key]:
                out.write((row + " 1" if names else "1") + "\n")
        out.write(".names const0\n")
        for name, net in sorted(outputs.items()):
            source = f"n:{net}" if net in netlist.driver else "const0"
            out.write(f".names {source} po:{name}\n1 1\n")
        out.write(".end\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=100)
    parser.add_argument("--replace-nets", action="store_true",
                        help="keep start logic where only the nets at which the difference enters are replaced")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that scan insertion drives, left out of the comparison")
    arguments = parser.parse_args()

    macros = macro_directions(arguments.lef)
    cells = {name: data for name, data in read_liberty(arguments.lib).items() if name not in macros}
    if not macros:
        raise SystemExit("no macro in the LEF files")
    golden = Netlist(arguments.golden, cells, macros)
    start = Netlist(arguments.start, cells, macros)
    golden_simulator = Simulator(golden, cells, macros)
    start_simulator = Simulator(start, cells, macros)

    golden_ends = endpoints(golden, cells, macros)
    start_ends = endpoints(start, cells, macros)
    for key in list(golden_ends):
        if key[0] == "PORT" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted):
            del golden_ends[key]

    # Random values on the cut points, alike in both netlists, scan enable low.
    # Each counterexample from the proof adds a block of patterns that holds
    # its inputs and draws the rest.
    generator = random.Random(arguments.seed)
    blocks = [(WIDTH, {})]
    golden_values = {}
    start_values = {}
    restricted_values = {}
    golden_only = {("cut", inst, pin) for inst, pins in golden.pins.items() if inst not in start.masters
                   and cells.get(golden.masters[inst], {}).get("sequential")
                   for pin in pins}
    width = 0

    # Bits of one register or port bus share a group, so that a block can
    # set a whole bus at once and reach counters' carries and all-ones detects.
    def group(key):
        name = key[1] if key[0] == "port" else key[1]
        return re.sub(r"\\?\[\d+\\?\]", "", name).split("$")[0]

    def add_block(size, fixed, bias=0):
        nonlocal width
        mask = (1 << size) - 1
        drawn = {}
        forced = {}

        def draw():
            value = generator.getrandbits(size)
            for _ in range(abs(bias)):
                value = value | generator.getrandbits(size) if bias > 0 else value & generator.getrandbits(size)
            return value

        def cut_values(key):
            if key == ("port", "scan_en"):
                return 0
            if key in fixed:
                return mask if fixed[key] else 0
            if key not in drawn:
                own = draw()
                if bias == 0 and not fixed:
                    drawn[key] = own
                else:
                    name = group(key)
                    if name not in forced:
                        forced[name] = (generator.getrandbits(size), generator.getrandbits(size))
                    where, value = forced[name]
                    drawn[key] = (where & value) | (~where & own & mask)
            return drawn[key]

        for simulator, values in ((golden_simulator, golden_values), (start_simulator, start_values)):
            block = simulator.run(cut_values, mask)
            for net, value in block.items():
                values[net] = (values.get(net, 0) << size) | value
        # New registers hold 0, so an inverted output reads all ones
        block = golden_simulator.run(
            lambda key: (mask if key[2] == "QN" else 0) if key in golden_only else cut_values(key), mask)
        for net, value in block.items():
            restricted_values[net] = (restricted_values.get(net, 0) << size) | value
        width += size

    add_block(WIDTH, {})
    for bias in (3, -3, 1, -1):
        add_block(WIDTH // 4, {}, bias)
    rounds = 0
    forced = set()
    failures = defaultdict(int)
    while True:
        rounds += 1
        full = (1 << width) - 1

        # Start nets by function; logic drivers before buffers, ports and delay cells
        def rank(net):
            inst, _ = start.driver[net]
            if inst == "PORT":
                return 2
            master = start.masters[inst]
            if master.startswith("HB"):
                return 3
            if master.startswith("BUF"):
                return 1
            return 0

        changed = []
        new_registers = []
        for key, net in sorted(golden_ends.items()):
            inst, pin = key
            if inst != "PORT" and inst not in start.masters:
                if inst not in new_registers:
                    new_registers.append(inst)
                continue
            if key not in start_ends:
                raise SystemExit(f"endpoint {inst}/{pin} is missing from the start")
            if key in forced or golden_values.get(net, 0) != start_values.get(start_ends[key], 0):
                changed.append(key)
        dropped = sorted(inst for inst, _ in start_ends if inst != "PORT" and inst not in golden.masters)

        # Copy golden cones, cut at nets that the start already computes
        mapping = {}
        new_cells = {}
        new_nets = []
        connections = []

        def new_net(golden_net):
            name = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", golden_net).strip("_")
            while name in start.driver or name in start.loads or name in new_nets:
                name += "_"
            new_nets.append(name)
            return name

        for inst in new_registers:
            for pin, net in golden.pins[inst].items():
                if cells[golden.masters[inst]]["pins"][pin]["direction"] == "output":
                    mapping[net] = new_net(net)

        def map_net(golden_net):
            stack = [golden_net]
            while stack:
                net = stack[-1]
                if net in mapping:
                    stack.pop()
                    continue
                inst, pin = golden.driver[net]
                value = golden_values[net]
                if inst == "PORT":
                    mapping[net] = by_function.get(value, start.ports[pin][0])
                    stack.pop()
                    continue
                master = golden.masters[inst]
                if master in macros or cells[master]["sequential"]:
                    if inst not in start.masters:
                        raise SystemExit(f"cut point {inst} is in neither netlist")
                    mapping[net] = start.pins[inst][pin]
                    stack.pop()
                    continue
                if value not in (0, full) and value in by_function:
                    mapping[net] = by_function[value]
                    stack.pop()
                    continue
                pending = [input_net for input_pin, input_net in golden.pins[inst].items()
                           if cells[master]["pins"][input_pin]["direction"] == "input" and input_net not in mapping]
                if pending:
                    stack.extend(pending)
                    continue
                name = "eco_" + inst.strip("_").replace("\\", "")
                while name in start.masters or name in new_cells:
                    name += "_"
                new_cells[name] = (master, inst)
                for cell_pin, cell_net in golden.pins[inst].items():
                    if cells[master]["pins"][cell_pin]["direction"] == "output":
                        mapping[cell_net] = new_net(cell_net)
                for cell_pin, cell_net in golden.pins[inst].items():
                    connections.append((name, cell_pin, mapping[cell_net]))
                stack.pop()
            return mapping[golden_net]

        # Where a changed endpoint's golden cone matches the start's once the
        # new registers read 0, the start logic stays and only the nets at
        # which the difference enters are replaced. Other endpoints take the
        # whole golden cone.
        def fan_in(net, within=None):
            found = set()
            stack = [net]
            while stack:
                net = stack.pop()
                if net in found or net not in start.driver or (within is not None and net not in within):
                    continue
                found.add(net)
                driver, _ = start.driver[net]
                if driver == "PORT":
                    continue
                master = start.masters[driver]
                if master in macros or cells[master]["sequential"]:
                    continue
                for input_pin, input_net in start.pins[driver].items():
                    if cells[master]["pins"][input_pin]["direction"] == "input":
                        stack.append(input_net)
            return found

        endpoint_cones = {key: fan_in(start_ends[key]) for key in changed}
        cone = set().union(*endpoint_cones.values()) if endpoint_cones else set()

        # Cone nets that unchanged endpoints read too must keep their function
        counterpart = {}
        copies = defaultdict(list)
        for net in sorted(cone, key=lambda name: (rank(name), name)):
            value = start_values[net]
            if value not in (0, full):
                counterpart.setdefault(value, net)
                copies[value].append(net)

        def corresponding(net):
            if not arguments.replace_nets:
                return None
            value = restricted_values[net]
            if value in (0, full) or golden_values[net] == value:
                return None
            return counterpart.get(value)

        def functions(skip):
            found = {}
            for net in sorted(start_values, key=lambda name: (rank(name), name)):
                value = start_values[net]
                if net in skip or value in (0, full):
                    continue
                found.setdefault(value, net)
            return found

        # First the nets at which each difference enters, and the loads that
        # they hand over; no cone is copied yet
        every_function = functions(set())
        copied = []
        frontier = {}
        owners = defaultdict(set)
        for inst, pin in changed:
            golden_net = golden_ends[(inst, pin)]
            if ((inst, pin) in forced or corresponding(golden_net) is None
                    or restricted_values[golden_net] != start_values[start_ends[(inst, pin)]]):
                copied.append((inst, pin))
                continue
            stack = [golden_net]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver, _ = golden.driver[net]
                below = []
                if driver != "PORT":
                    master = golden.masters[driver]
                    if master not in macros and not cells[master]["sequential"]:
                        below = [input_net for input_pin, input_net in golden.pins[driver].items()
                                 if cells[master]["pins"][input_pin]["direction"] == "input"
                                 and golden_values[input_net] not in every_function
                                 and corresponding(input_net)]
                if below:
                    stack.extend(below)
                else:
                    frontier[net] = corresponding(net)
                    owners[net].add((inst, pin))

        # Synthesis can compute one function more than once: every copy in
        # the cone hands its loads over
        moves = []
        moved = set((inst, pin) for inst, pin in copied)
        for golden_net, start_net in sorted(frontier.items()):
            loads = [load for net in copies[start_values[start_net]] for load in start.loads[net]]
            for load, load_pin in loads:
                if load == "PORT" or (load, load_pin) in moved:
                    continue
                outputs = [net for output_pin, net in start.pins[load].items()
                           if output_pin != load_pin and start.driver.get(net, (None,))[0] == load]
                if (load, load_pin) in owners[golden_net] or any(net in cone for net in outputs):
                    moves.append((load, load_pin, golden_net))
                    moved.add((load, load_pin))

        # Nets fed by a load that changes hands change too, so no copy may
        # stop at them
        downstream = set()
        stack = [net for load, load_pin, _ in moves for pin_name, net in start.pins[load].items()
                 if start.driver.get(net, (None,))[0] == load]
        while stack:
            net = stack.pop()
            if net in downstream:
                continue
            downstream.add(net)
            for load, _ in start.loads.get(net, []):
                if load == "PORT":
                    continue
                master = start.masters[load]
                if master in macros or cells[master]["sequential"]:
                    continue
                for output_pin, output_net in start.pins[load].items():
                    if start.driver.get(output_net, (None,))[0] == load:
                        stack.append(output_net)
        by_function = functions(downstream)

        rewires = [(inst, pin, map_net(golden_ends[(inst, pin)])) for inst, pin in copied]
        rewired = set(copied)
        for load, load_pin, golden_net in moves:
            rewires.append((load, load_pin, map_net(golden_net)))
            rewired.add((load, load_pin))

        registers = []
        for inst in new_registers:
            master = golden.masters[inst]
            match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
            if not match:
                raise SystemExit(f"new register {inst} is a {master}, which has no scan twin here")
            scan_master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            clock_net = golden.pins[inst]["CLK"]
            siblings = sorted(load for load, load_pin in golden.loads[clock_net]
                              if load_pin == "CLK" and load in start.masters)
            data = map_net(golden.pins[inst]["D"])
            output = mapping[golden.pins[inst]["QN"]]
            registers.append((inst, scan_master, data, output, siblings))

        # The patched start, as the layout will hold it, proved against the golden netlist
        patched = Netlist.__new__(Netlist)
        patched.masters = dict(start.masters)
        patched.pins = defaultdict(dict, {inst: dict(pins) for inst, pins in start.pins.items()})
        patched.ports = dict(start.ports)
        for name, (master, _) in new_cells.items():
            patched.masters[name] = master
        for name, pin, net in connections:
            patched.pins[name][pin] = net
        for inst, scan_master, data, output, _ in registers:
            patched.masters[inst] = scan_master
            patched.pins[inst].update({"D": data, "QN": output, "SE": "scan_en"})
        for inst, pin, net in rewires:
            if inst == "PORT":
                old = patched.ports[pin][0]
                patched.ports[pin] = (net, "OUTPUT")
            else:
                patched.pins[inst][pin] = net
        patched.driver = {}
        for inst, pins in patched.pins.items():
            master = patched.masters[inst]
            for pin, net in pins.items():
                direction = macros[master].get(pin) if master in macros else cells[master]["pins"][pin]["direction"]
                if direction == "output":
                    patched.driver[net] = (inst, pin)
        for port, (net, direction) in patched.ports.items():
            if direction == "INPUT":
                patched.driver[net] = ("PORT", port)

        patched_ends = {}
        for key in golden_ends:
            inst, pin = key
            patched_ends[key] = patched.ports[pin][0] if inst == "PORT" else patched.pins[inst].get(pin)
        cut_names = set()
        for netlist in (golden, patched):
            for net, (inst, pin) in netlist.driver.items():
                if inst == "PORT":
                    cut_names.add(f"in:port:{pin}")
                elif netlist.masters[inst] in macros or cells[netlist.masters[inst]]["sequential"]:
                    cut_names.add(f"in:cut:{inst}/{pin}")
        cut_names = sorted(cut_names)
        names = {key: (f"{key[0]}/{key[1]}").replace(" ", "_") for key in golden_ends}
        write_blif(f"{arguments.work}/golden.blif", golden, cells, macros, cut_names,
                   {names[key]: net for key, net in golden_ends.items()})
        write_blif(f"{arguments.work}/patched.blif", patched, cells, macros, cut_names,
                   {names[key]: net for key, net in patched_ends.items()})
        result = subprocess.run([arguments.abc, "-c", f"cec {arguments.work}/golden.blif {arguments.work}/patched.blif"],
                                capture_output=True, text=True, timeout=1800)
        with open(f"{arguments.work}/cec_{rounds}.log", "w") as log:
            log.write(result.stdout + result.stderr)
        if "Networks are equivalent" in result.stdout:
            print(f"Patch: proved equal to the golden netlist in round {rounds}, {width} patterns")
            break
        pattern = re.search(r"Input pattern:\s*(.*)", result.stdout)
        failing = re.search(r"Verification failed for at least \d+ outputs:\s*(\S+)", result.stdout)
        if not pattern or not failing:
            raise SystemExit(f"the proof neither passed nor gave a counterexample ({arguments.work}/cec_{rounds}.log)")
        print(f"Patch round {rounds}: {len(changed)} changed endpoints, {len(frontier)} replaced nets, "
              f"{len(new_cells)} new cells; counterexample on {failing.group(1)}")
        # A replaced net can reach an endpoint that seemed unchanged: it then
        # takes its whole cone at once, and a changed endpoint does at its
        # second miss, with every endpoint that shares a replaced net with it
        for key in golden_ends:
            if f"po:{names[key]}" == failing.group(1):
                failures[key] += 1
                if failures[key] > 1 or key not in changed:
                    forced.add(key)
                    for net, keys in owners.items():
                        if key in keys:
                            forced |= keys
        if rounds >= arguments.rounds:
            raise SystemExit(f"no proof after {rounds} rounds")
        fixed = {}
        for item in pattern.group(1).split():
            name, value = item.rsplit("=", 1)
            if name.startswith("in:port:"):
                fixed[("port", name[len("in:port:"):])] = int(value)
            elif name.startswith("in:cut:"):
                inst, pin = name[len("in:cut:"):].rsplit("/", 1)
                fixed[("cut", inst, pin)] = int(value)
        add_block(256, fixed)

    # ------------------------------------------------------------------------
    # Tcl patch and summary
    # ------------------------------------------------------------------------

    def quote(name):
        return "{" + name + "}"

    with open(arguments.tcl, "w") as out:
        out.write("# generated by eco/patch.py from the golden and start netlists\n")
        for name in new_nets:
            out.write(f"eco_net {quote(name)}\n")
        for name, (master, _) in sorted(new_cells.items()):
            out.write(f"eco_cell {quote(name)} {master}\n")
        for name, pin, net in connections:
            out.write(f"eco_connect {quote(name)} {pin} {quote(net)}\n")
        for inst, scan_master, data, output, siblings in registers:
            out.write(f"eco_register {quote(inst)} {scan_master} {quote(data)} {quote(output)} "
                      f"{{{' '.join(quote(name) for name in siblings)}}}\n")
        for inst, pin, net in rewires:
            if inst == "PORT":
                out.write(f"eco_port {quote(pin)} {quote(net)}\n")
            else:
                out.write(f"eco_rewire {quote(inst)} {pin} {quote(net)}\n")

    masters = defaultdict(int)
    for master, _ in new_cells.values():
        masters[master] += 1
    summary = {
        "patterns": width,
        "rounds": rounds,
        "changed_endpoints": [f"{inst}/{pin}" for inst, pin in changed],
        "replaced_nets": len(frontier),
        "copied_endpoints": sorted(f"{inst}/{pin}" for inst, pin in changed if (inst, pin) in rewired),
        "rewired_pins": len(rewires),
        "new_registers": new_registers,
        "dropped_registers": dropped,
        "new_cells": len(new_cells),
        "new_nets": len(new_nets),
        "cells_by_master": dict(sorted(masters.items())),
    }
    with open(arguments.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"Patch: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(new_cells)} new cells, {len(new_nets)} new nets")
    if dropped:
        print("Patch: registers that the golden netlist lacks: " + " ".join(dropped[:20]))
        sys.exit(1)


if __name__ == "__main__":
    main()
