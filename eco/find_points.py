#!/usr/bin/env python3
# ============================================================================
# find_points.py   rectification points of the release 1.4 walker change
# ============================================================================

import argparse
import random
import re
from collections import defaultdict

import patch as netlists

STEP_FLOP = "u_walker.g_step\\[{step}\\].walk_q\\[{bit}\\]$_DFF_P_"
KIND_BITS = range(47, 55)
POSITION_BITS = range(55, 60)
HELD_BITS = range(46, 60)
STOP_BITS = (60, 61, 62)
WIDTH = 4096


# ----------------------------------------------------------------------------
# Simulation with one net forced
# ----------------------------------------------------------------------------

def simulate(simulator, cut_values, mask, force=None):
    """Values of every net; force maps a net to a function of its value."""
    values = {None: 0}
    for net, key in simulator.cuts:
        values[net] = cut_values(key)
        if force and net in force:
            values[net] = force[net](values[net])
    for net, function, nets in simulator.steps:
        values[net] = function(mask, *[values.get(input_net, 0) for input_net in nets])
        if force and net in force:
            values[net] = force[net](values[net])
    del values[None]
    return values


def fan_in(netlist, cells, macros, net, depth):
    """Combinational nets behind a net, with their distance from it."""
    found = {}
    stack = [(net, 0)]
    while stack:
        current, distance = stack.pop()
        if current in found and found[current] <= distance:
            continue
        found[current] = distance
        driver = netlist.driver.get(current)
        if not driver or driver[0] == "PORT" or distance >= depth:
            continue
        inst, _ = driver
        master = netlist.masters[inst]
        if master in macros or cells[master]["sequential"]:
            continue
        for pin, input_net in netlist.pins[inst].items():
            if cells[master]["pins"][pin]["direction"] == "input":
                stack.append((input_net, distance + 1))
    return found


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--steps", default="2-8")
    parser.add_argument("--depth", type=int, default=9)
    parser.add_argument("--seed", type=int, default=14)
    parser.add_argument("--map", required=True)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--tries", type=int, default=40, help="candidates tried in each step, nearest the data first")
    arguments = parser.parse_args()

    macros = netlists.macro_directions(arguments.lef)
    cells = {name: data for name, data in netlists.read_liberty(arguments.lib).items() if name not in macros}
    golden = netlists.Netlist(arguments.golden, cells, macros)
    start = netlists.Netlist(arguments.start, cells, macros)
    golden_simulator = netlists.Simulator(golden, cells, macros)
    start_simulator = netlists.Simulator(start, cells, macros)
    first, last = (int(value) for value in arguments.steps.split("-"))
    steps = range(first, last + 1)
    mask = (1 << WIDTH) - 1

    # Shared cut values. The kind and stop of every step's registers are
    # drawn by pattern: a running walk with type 0 in a quarter, another
    # extension header or a type one or two bits from 0 in a quarter each,
    # and any value in the rest, so that a smaller condition is tried on
    # the types that it could mistake for Hop-by-Hop.
    generator = random.Random(arguments.seed)
    extensions = (43, 44, 51, 60)
    near = [1 << bit for bit in range(8)] + [(1 << a) | (1 << b) for a in range(8) for b in range(a + 1, 8)]
    drawn = {}
    pattern = re.compile(r"u_walker\.g_step\\\[(\d+)\\\]\.walk_q\\\[(\d+)\\\]\$_DFF_P_$")
    fields = {}
    for step in range(first - 1, last + 1):
        kinds = []
        stops = []
        for lane in range(WIDTH):
            draw = generator.random()
            if draw < 0.25:
                kinds.append(0)
            elif draw < 0.5:
                kinds.append(generator.choice(extensions))
            elif draw < 0.75:
                kinds.append(generator.choice(near))
            else:
                kinds.append(generator.getrandbits(8))
            stops.append(0 if generator.random() < 0.5 else generator.getrandbits(3))
        for index, bit in enumerate(KIND_BITS):
            fields[(step, bit)] = sum(1 << lane for lane in range(WIDTH) if (kinds[lane] >> index) & 1)
        for index, bit in enumerate(STOP_BITS):
            fields[(step, bit)] = sum(1 << lane for lane in range(WIDTH) if (stops[lane] >> index) & 1)

    def cut_values(key):
        if key not in drawn:
            value = generator.getrandbits(WIDTH)
            if key[0] == "cut" and key[2] == "QN":
                match = pattern.match(key[1])
                if match and (int(match.group(1)), int(match.group(2))) in fields:
                    value = ~fields[(int(match.group(1)), int(match.group(2)))] & mask
            drawn[key] = value
        return drawn[key]

    golden_values = simulate(golden_simulator, cut_values, mask)
    start_values = simulate(start_simulator, cut_values, mask)
    golden_ends = netlists.endpoints(golden, cells, macros)
    start_ends = netlists.endpoints(start, cells, macros)
    # Scan outputs are added after synthesis and not compared
    shared = [end for end in golden_ends if end in start_ends and not (end[0] == "PORT" and end[1].startswith("scan_out"))]

    def mismatches(values):
        return {end for end in shared if golden_values.get(golden_ends[end], 0) != values.get(start_ends[end], 0)}

    before = mismatches(start_values)
    outside = [end for end in before if not pattern.match(end[0]) or end[1] != "D"]
    if outside:
        raise SystemExit(f"endpoints outside the walker steps differ: {sorted(outside)[:5]}")
    print(f"Points: {len(before)} endpoints differ before the patch, all walker step data pins")

    def word(step, bit, pin="QN"):
        inst = STEP_FLOP.format(step=step, bit=bit)
        if inst not in start.pins:
            raise SystemExit(f"the start has no register {inst}")
        return inst, start.pins[inst][pin]

    map_lines = []
    logic_lines = []
    ports = []
    for step in steps:
        # The rule's condition from the step before, on its QN pins
        previous = {bit: start_values[word(step - 1, bit)[1]] for bit in list(KIND_BITS) + list(STOP_BITS)}
        condition = mask
        for value in previous.values():
            condition &= value
        data = {bit: word(step, bit, "D")[1] for bit in list(HELD_BITS) + list(STOP_BITS)}
        targets = {(word(step, bit)[0], "D") for bit in data}

        # Candidate nets behind all five position data pins, tried held (AND
        # with the condition's complement) and forced (OR with it). A
        # candidate must give the golden data of the whole step once the
        # stop bits and the bits that it does not hold take data-side terms.
        cones = [fan_in(start, cells, macros, data[bit], arguments.depth) for bit in POSITION_BITS]
        candidates = []
        for net in set(cones[0]).intersection(*cones[1:]):
            distance = max(cone[net] for cone in cones)
            driver = start.driver.get(net)
            if not driver or driver[0] == "PORT" or distance == 0:
                continue
            master = start.masters[driver[0]]
            if master in macros or cells[master]["sequential"] or driver[0].startswith("spare_"):
                continue
            candidates.append((distance, net))

        def complete(values, condition):
            """The bits that a point gets right alone, if data-side terms
            on the others give the golden data of the whole step"""
            wrong = mismatches(values)
            if wrong - targets - before:
                return None, None
            held = [bit for bit in list(HELD_BITS) + list(STOP_BITS) if (word(step, bit)[0], "D") not in wrong]
            stop = {bit: values[data[bit]] for bit in STOP_BITS}
            if all(bit in held for bit in STOP_BITS):
                patched = dict(stop)
            else:
                stopped = condition & ~stop[61] & mask
                patched = {60: stop[60] | stopped, 61: stop[61], 62: stop[62] | stopped}
            for bit in HELD_BITS:
                if bit in held:
                    patched[bit] = values[data[bit]]
                else:
                    previous_bit = ~start_values[word(step - 1, bit)[1]] & mask
                    patched[bit] = (condition & previous_bit) | (~condition & values[data[bit]] & mask)
            for bit, value in patched.items():
                if value != golden_values[golden_ends[(word(step, bit)[0], "D")]]:
                    return None, None
            return held, patched

        # The point that holds the most bits, nearest the data first
        found = []
        for distance, net in sorted(candidates)[:arguments.tries]:
            for operation in ("hold", "force"):
                function = (lambda value: value & ~condition & mask) if operation == "hold" else (lambda value: value | condition)
                held, _ = complete(simulate(start_simulator, cut_values, mask, {net: function}), condition)
                if held is not None:
                    found.append(((len(held), -distance), net, operation, held))
        if not found:
            held, _ = complete(start_values, condition)
            if held is None:
                raise SystemExit(f"step {step}: the data-side terms alone do not give the golden data")
            raise SystemExit(f"step {step}: no point found among {len(candidates)} candidates")
        best = max(found, key=lambda entry: entry[0])
        _, net, operation, held = best
        left = [bit for bit in HELD_BITS if bit not in held]
        stop_terms = not all(bit in held for bit in STOP_BITS)

        # The smallest condition that still gives the golden data: a bit of
        # the step before is dropped while the point and terms stay right
        # without it, where the start's own logic already tells type 0 from
        # the types that the smaller condition takes in
        kept = list(STOP_BITS) + list(reversed(KIND_BITS))
        for bit in list(kept):
            trial = [other for other in kept if other != bit]
            smaller = mask
            for other in trial:
                smaller &= previous[other]
            function = (lambda value: value & ~smaller & mask) if operation == "hold" else (lambda value: value | smaller)
            trial_held, _ = complete(simulate(start_simulator, cut_values, mask, {net: function}), smaller)
            if trial_held is not None and sorted(trial_held) == sorted(held):
                kept = trial
        kept = sorted(kept)
        driver_inst, driver_pin = start.driver[net]
        loads = sorted(f"{inst}/{pin}" for inst, pin in start.loads[net])
        print(f"Points: step {step} at net {net} ({start.masters[driver_inst]} {driver_inst}/{driver_pin}), "
              f"{operation}, {len(loads)} loads, holds {len(held)} of 17 bits; data pins for "
              f"{left + (['stop'] if stop_terms else []) or 'none'}; condition on bits {kept} of step {step - 1}")

        # Map and logic of the step
        here = STEP_FLOP.format(step=step, bit="{i}")
        map_lines.append(f"# Step {step}")
        for bit in kept:
            map_lines.append(f"input  hop_{step}_{bit}_n              pin    {STEP_FLOP.format(step=step - 1, bit=bit)}/QN")
            ports.append(f"input  logic        hop_{step}_{bit}_n")
        map_lines.append(f"input  point_{step}               pin    {driver_inst}/{driver_pin}")
        map_lines.append(f"output point_{step}_patched       loads  {' '.join(loads)}")
        ports += [f"input  logic        point_{step}", f"output logic        point_{step}_patched"]
        if stop_terms:
            map_lines.append(f"input  stop_data_{step}[60:62]    pin    {here}/D")
            map_lines.append(f"output stop_low_{step}            loads  {STEP_FLOP.format(step=step, bit=60)}/D")
            map_lines.append(f"output stop_high_{step}           loads  {STEP_FLOP.format(step=step, bit=62)}/D")
            ports += [f"input  logic [62:60] stop_data_{step}", f"output logic        stop_low_{step}",
                      f"output logic        stop_high_{step}"]
        logic_lines.append(f"  // Step {step}")
        logic_lines.append(f"  assign hop_{step} = " + " && ".join(f"hop_{step}_{bit}_n" for bit in kept) + ";")
        if operation == "hold":
            logic_lines.append(f"  assign hop_{step}_n = !hop_{step};")
            logic_lines.append(f"  AND2x2_ASAP7_75t_L u_point_{step} (.A(point_{step}), .B(hop_{step}_n), .Y(point_{step}_patched));")
        else:
            logic_lines.append(f"  OR2x2_ASAP7_75t_L u_point_{step} (.A(point_{step}), .B(hop_{step}), .Y(point_{step}_patched));")
        if stop_terms:
            logic_lines.append(f"  assign stop_low_{step} = stop_data_{step}[60] || (hop_{step} && !stop_data_{step}[61]);")
            logic_lines.append(f"  assign stop_high_{step} = stop_data_{step}[62] || (hop_{step} && !stop_data_{step}[61]);")
        for bit in left:
            map_lines.append(f"input  previous_{step}_{bit}_n        pin    {STEP_FLOP.format(step=step - 1, bit=bit)}/QN")
            map_lines.append(f"input  data_{step}_{bit}              pin    {STEP_FLOP.format(step=step, bit=bit)}/D")
            map_lines.append(f"output data_{step}_{bit}_patched      loads  {STEP_FLOP.format(step=step, bit=bit)}/D")
            ports += [f"input  logic        previous_{step}_{bit}_n", f"input  logic        data_{step}_{bit}",
                      f"output logic        data_{step}_{bit}_patched"]
            logic_lines.append(f"  assign data_{step}_{bit}_patched = hop_{step} ? !previous_{step}_{bit}_n : data_{step}_{bit};")
        map_lines.append("")
        logic_lines.append("")

    with open(arguments.map, "w") as out:
        out.write("# Generated by eco/find_points.py from the start and golden netlists.\n")
        out.write("# Each step's point is the start net whose value, held or forced by the\n")
        out.write("# new rule, gives the golden data of that step's kind and position bits.\n\n")
        out.write("\n".join(map_lines))
    with open(arguments.logic, "w") as out:
        out.write("// Generated by eco/find_points.py from the start and golden netlists.\n")
        out.write("// Each point's gate is a cell of its own, so that synthesis keeps the\n")
        out.write("// condition, whose inputs arrive early, off the point's late net.\n\n")
        out.write("module fg_patch_1_4 (\n  ")
        out.write(",\n  ".join(ports))
        out.write("\n);\n\n")
        for step in steps:
            out.write(f"  logic hop_{step};\n")
            out.write(f"  logic hop_{step}_n;\n")
        out.write("\n")
        out.write("\n".join(logic_lines).rstrip() + "\n\nendmodule\n")
    print(f"Points: map {arguments.map}, logic {arguments.logic}")


if __name__ == "__main__":
    main()
