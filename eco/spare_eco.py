#!/usr/bin/env python3
# ============================================================================
# spare_eco.py   patch logic mapped onto spare cells, and its proof
# ============================================================================

import argparse
import fnmatch
import json
import re
import subprocess
from collections import defaultdict

import patch as netlists
from rectify import read_map

SPARE = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"spare_c(\d+)_tielo$")


# ----------------------------------------------------------------------------
# Spares of the start
# ----------------------------------------------------------------------------

def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_spares(start, cells):
    """Spares by name, each with its cluster, and whether it is free."""
    ties = {}
    for inst in start.masters:
        match = TIE.match(inst)
        if match:
            ties[int(match.group(1))] = inst
    spares = {}
    problems = []
    for inst, master in start.masters.items():
        match = SPARE.match(inst)
        if not match:
            continue
        cluster = int(match.group(1))
        if cluster not in ties:
            problems.append(f"{inst} has no tie cell spare_c{cluster:02d}_tielo")
            continue
        tie_net = start.pins[ties[cluster]].get("L")
        pins = cells[master]["pins"]
        outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input" and not data["clock"]]
        driving = [pin for pin in outputs if pin in start.pins[inst]]
        tied = [pin for pin in inputs if start.pins[inst].get(pin) == tie_net]
        if not driving and len(tied) != len(inputs):
            loose = [pin for pin in inputs if pin not in tied]
            problems.append(f"unused spare {inst} has inputs off its tie net: {' '.join(loose)}")
        spares[inst] = {"master": master, "cluster": cluster, "free": not driving,
                        "tie": tie_net, "tie_cell": ties[cluster]}
    if problems:
        raise SystemExit("spares of the start:\n  " + "\n  ".join(problems))
    if not spares:
        raise SystemExit("the start holds no spare cell (spare_cNN_<kind>_<k>)")
    return spares


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden")
    parser.add_argument("--start", required=True)
    parser.add_argument("--logic", help="dump of the synthesized patch logic")
    parser.add_argument("--map", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--cell-lef", nargs="*", default=[], help="cell LEFs, for the cells' centres")
    parser.add_argument("--dbu", type=int, default=1000, help="database units a micron")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--work")
    parser.add_argument("--tcl")
    parser.add_argument("--summary")
    parser.add_argument("--ports", help="write the start pin of each patch port and stop")
    parser.add_argument("--prefix", default="eco14_")
    parser.add_argument("--inserted", nargs="*", default=[])
    parser.add_argument("--early", nargs="*", default=[], help="input ports, by pattern, whose start pins arrive early")
    arguments = parser.parse_args()
    if not arguments.ports and not all((arguments.golden, arguments.logic, arguments.work, arguments.tcl, arguments.summary)):
        parser.error("a patch needs --golden, --logic, --work, --tcl and --summary")

    macros = netlists.macro_directions(arguments.lef)
    cells = {name: data for name, data in netlists.read_liberty(arguments.lib).items() if name not in macros}
    start = netlists.Netlist(arguments.start, cells, macros)
    spares = read_spares(start, cells)
    entries = read_map(arguments.map)

    def start_pin(text):
        inst, pin = text.rsplit("/", 1)
        if inst not in start.masters or pin not in start.pins[inst]:
            raise SystemExit(f"the start has no connected pin {text}")
        if inst in spares:
            raise SystemExit(f"the map names a spare's pin {text}")
        return inst, pin

    for _, _, kind, target, _, _ in entries:
        if kind == "register":
            raise SystemExit(f"a metal-only patch adds no register ({target})")
        if kind in ("pin", "loads"):
            start_pin(target)

    if arguments.ports:
        with open(arguments.ports, "w") as out:
            for entry_direction, port, kind, target, _, _ in entries:
                out.write(f"{entry_direction} {port} {kind} {target}\n")
        return

    golden = netlists.Netlist(arguments.golden, cells, macros)
    logic = netlists.Netlist(arguments.logic, cells, macros)
    prefix = arguments.prefix

    # Ports on start nets, resolved before anything is rewired
    port_nets = {name: net for name, (net, _) in logic.ports.items()}
    inputs = {}
    outputs = defaultdict(list)
    anchors = defaultdict(list)
    for entry_direction, port, kind, target, _, _ in entries:
        if port not in port_nets:
            raise SystemExit(f"the patch logic has no port {port}")
        expected = "INPUT" if entry_direction == "input" else "OUTPUT"
        if logic.ports[port][1] != expected:
            raise SystemExit(f"port {port} is not an {expected.lower()} of the patch logic")
        if kind == "port":
            anchors[port].append(("PORT", target))
        else:
            anchors[port].append(start_pin(target)[0])
        if entry_direction == "input":
            if kind != "pin":
                raise SystemExit(f"input {port} cannot take '{kind}'")
            inst, pin = start_pin(target)
            inputs.setdefault(port, start.pins[inst][pin])
        else:
            outputs[port].append((kind, target))
    unused = sorted(set(port_nets) - set(inputs) - set(outputs))
    if unused:
        raise SystemExit("patch ports without a place in the map: " + " ".join(unused))

    # Patch nets are start nets at the inputs and new nets elsewhere
    net_names = {port_nets[port]: net for port, net in inputs.items()}
    new_nets = []

    def patch_net(net):
        if net not in net_names:
            name = prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
            while name in start.driver or name in start.loads or name in new_nets:
                name += "_"
            net_names[net] = name
            new_nets.append(name)
        return net_names[net]

    # ------------------------------------------------------------------------
    # Spare for each patch cell, nearest first
    # ------------------------------------------------------------------------

    sizes = cell_sizes(arguments.cell_lef)

    def centre(inst):
        x, y = start.places[inst]
        width, height = sizes.get(start.masters[inst], (0.0, 0.0))
        return (x + width * arguments.dbu / 2, y + height * arguments.dbu / 2)

    # Each patch cell is drawn to the start cells of the ports it touches and
    # to the other patch cells on its nets
    port_of_net = defaultdict(list)
    for port, net in port_nets.items():
        port_of_net[net].append(port)
    # Start pins of early inputs (--early) are told apart from the others
    early = [re.compile(fnmatch.translate(pattern)) for pattern in arguments.early]
    neighbours = defaultdict(list)
    for inst, pins in logic.pins.items():
        for net in pins.values():
            for port in port_of_net.get(net, []):
                kind = "early" if any(pattern.match(port) for pattern in early) else "start"
                for anchor in anchors[port]:
                    if anchor[0] != "PORT":
                        neighbours[inst].append((kind, anchor))
            for other, _ in logic.loads.get(net, []) + ([logic.driver[net]] if net in logic.driver else []):
                if other not in ("PORT", inst):
                    neighbours[inst].append(("patch", other))

    position = {}
    assigned = {}

    # A cell on a late net sits among its start pins and patch neighbours.
    # A cell fed by early inputs alone sits by their start pins, so that the
    # start's registers drive no long patch wire.
    def estimate(inst):
        kinds = {kind for kind, _ in neighbours[inst]}
        if "early" in kinds and "start" not in kinds:
            points = [centre(name) for kind, name in neighbours[inst] if kind == "early"]
        else:
            points = []
            for kind, name in neighbours[inst]:
                if kind == "start":
                    points.append(centre(name))
                elif kind == "early":
                    continue
                elif name in assigned:
                    points.append(centre(assigned[name]))
                elif name in position:
                    points.append(position[name])
        if not points:
            return None
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    for _ in range(16):
        for inst in logic.masters:
            point = estimate(inst)
            if point:
                position[inst] = point
    lost = sorted(inst for inst in logic.masters if inst not in position)
    if lost:
        raise SystemExit("patch cells with no start pin to place them by: " + " ".join(lost[:10]))

    free = defaultdict(list)
    for name, spare in sorted(spares.items()):
        if spare["free"]:
            free[spare["master"]].append(name)
    demand = defaultdict(int)
    for master in logic.masters.values():
        demand[master] += 1
    short = {master: (count, len(free.get(master, []))) for master, count in demand.items() if count > len(free.get(master, []))}
    if short:
        raise SystemExit("not every patch cell finds a spare: "
                         + ", ".join(f"{master} needs {need}, {have} free" for master, (need, have) in sorted(short.items())))

    def distance(point, spare):
        x, y = centre(spare)
        return abs(point[0] - x) + abs(point[1] - y)

    # Cells nearest the outputs take their spares first, so that the last gate
    # of each patched data pin lies beside its register; the cells behind
    # them then move their estimates towards the spares already taken
    depth = {}
    stack = [(logic.driver[port_nets[port]][0], 0) for port in outputs if port_nets[port] in logic.driver]
    while stack:
        inst, level = stack.pop()
        if inst == "PORT" or depth.get(inst, level + 1) <= level:
            continue
        depth[inst] = level
        for pin, net in logic.pins[inst].items():
            if cells[logic.masters[inst]]["pins"][pin]["direction"] == "input" and net in logic.driver:
                stack.append((logic.driver[net][0], level + 1))
    # Among the last gates, those that drive the most start pins choose
    # first: a gate put on a net with many loads carries the most wire
    fanout = defaultdict(int)
    for port, targets in outputs.items():
        net = port_nets[port]
        if net in logic.driver and logic.driver[net][0] != "PORT":
            fanout[logic.driver[net][0]] += len(targets)
    waiting = set(logic.masters)
    while waiting:
        level = min(depth.get(inst, 0) for inst in waiting)
        most = max(fanout.get(inst, 0) for inst in waiting if depth.get(inst, 0) == level)
        ready = [inst for inst in waiting if depth.get(inst, 0) == level and fanout.get(inst, 0) == most]
        for inst in ready:
            point = estimate(inst)
            if point:
                position[inst] = point
        while ready:
            pairs = []
            for inst in ready:
                best = min(free[logic.masters[inst]], key=lambda spare: distance(position[inst], spare))
                pairs.append((distance(position[inst], best), inst, best))
            _, inst, spare = min(pairs)
            assigned[inst] = spare
            free[logic.masters[inst]].remove(spare)
            waiting.remove(inst)
            ready.remove(inst)

    # ------------------------------------------------------------------------
    # Patched start
    # ------------------------------------------------------------------------

    spare_pins = []
    for inst, spare in sorted(assigned.items(), key=lambda item: item[1]):
        for pin, net in sorted(logic.pins[inst].items()):
            spare_pins.append((spare, pin, patch_net(net)))

    rewires = []
    port_rewires = []
    for port, targets in sorted(outputs.items()):
        net = port_nets[port]
        if net not in logic.driver and net not in net_names:
            raise SystemExit(f"output {port} has no driver in the patch logic")
        name = patch_net(net)
        for kind, target in targets:
            if kind == "loads":
                inst, pin = start_pin(target)
                if cells[start.masters[inst]]["pins"][pin]["direction"] != "input":
                    raise SystemExit(f"{target} is not an input pin")
                rewires.append((inst, pin, name))
            elif kind == "port":
                if target not in start.ports or start.ports[target][1] != "OUTPUT":
                    raise SystemExit(f"the start has no output port {target}")
                port_rewires.append((target, name))

    patched = netlists.Netlist.__new__(netlists.Netlist)
    patched.masters = dict(start.masters)
    patched.pins = defaultdict(dict, {inst: dict(pins) for inst, pins in start.pins.items()})
    patched.ports = dict(start.ports)
    for inst, pin, net in spare_pins + rewires:
        patched.pins[inst][pin] = net
    for port, net in port_rewires:
        patched.ports[port] = (net, "OUTPUT")
    patched.driver = {}
    patched.loads = defaultdict(list)
    for inst, pins in patched.pins.items():
        master = patched.masters[inst]
        for pin, net in pins.items():
            pin_direction = macros[master].get(pin) if master in macros else cells[master]["pins"][pin]["direction"]
            if pin_direction == "output":
                if net in patched.driver:
                    raise SystemExit(f"net {net} has two drivers in the patched start")
                patched.driver[net] = (inst, pin)
            else:
                patched.loads[net].append((inst, pin))
    for port, (net, port_direction) in patched.ports.items():
        if port_direction == "INPUT":
            patched.driver[net] = ("PORT", port)
        else:
            patched.loads[net].append(("PORT", port))
    for net in new_nets:
        if net not in patched.driver:
            raise SystemExit(f"new net {net} has no driver")

    # ------------------------------------------------------------------------
    # Proof against the golden netlist
    # ------------------------------------------------------------------------

    golden_ends = netlists.endpoints(golden, cells, macros)
    for key in list(golden_ends):
        if key[0] == "PORT" and any(re.fullmatch(pattern.replace("*", ".*"), key[1]) for pattern in arguments.inserted):
            del golden_ends[key]
    patched_ends = {}
    for key in golden_ends:
        inst, pin = key
        if inst == "PORT":
            patched_ends[key] = patched.ports[pin][0]
        elif inst in patched.pins and pin in patched.pins[inst]:
            patched_ends[key] = patched.pins[inst][pin]
        else:
            raise SystemExit(f"endpoint {inst}/{pin} is missing from the patched start")
    cut_names = set()
    for netlist in (golden, patched):
        for net, (inst, pin) in netlist.driver.items():
            if inst == "PORT":
                cut_names.add(f"in:port:{pin}")
            elif netlist.masters[inst] in macros or cells[netlist.masters[inst]]["sequential"]:
                cut_names.add(f"in:cut:{inst}/{pin}")
    cut_names = sorted(cut_names)
    names = {key: f"{key[0]}/{key[1]}".replace(" ", "_") for key in golden_ends}
    netlists.write_blif(f"{arguments.work}/golden.blif", golden, cells, macros, cut_names,
                        {names[key]: net for key, net in golden_ends.items()})
    netlists.write_blif(f"{arguments.work}/patched.blif", patched, cells, macros, cut_names,
                        {names[key]: net for key, net in patched_ends.items()})
    result = subprocess.run([arguments.abc, "-c", f"cec {arguments.work}/golden.blif {arguments.work}/patched.blif"],
                            capture_output=True, text=True, timeout=1800)
    with open(f"{arguments.work}/cec.log", "w") as log:
        log.write(result.stdout + result.stderr)
    if "Networks are equivalent" not in result.stdout:
        failing = re.search(r"Verification failed for at least \d+ outputs:\s*(\S+)", result.stdout)
        raise SystemExit("the patched start differs from the golden netlist"
                         + (f" at {failing.group(1)}" if failing else f" ({arguments.work}/cec.log)"))
    print(f"Patch: proved equal to the golden netlist, {len(golden_ends)} endpoints")

    # ------------------------------------------------------------------------
    # Edits and summary
    # ------------------------------------------------------------------------

    def quote(name):
        return "{" + name + "}"

    with open(arguments.tcl, "w") as out:
        out.write(f"# generated by eco/spare_eco.py from {arguments.map} and the synthesized patch logic\n")
        for name in new_nets:
            out.write(f"spare_net {quote(name)}\n")
        for inst, pin, net in spare_pins:
            out.write(f"spare_pin {quote(inst)} {pin} {quote(net)}\n")
        for inst, pin, net in rewires:
            out.write(f"start_pin {quote(inst)} {pin} {quote(net)}\n")
        for port, net in port_rewires:
            out.write(f"start_port {quote(port)} {quote(net)}\n")

    used = []
    for inst, spare in sorted(assigned.items(), key=lambda item: item[1]):
        gap = distance(position[inst], spare) if inst in position else 0.0
        used.append({"spare": spare, "master": spares[spare]["master"], "cluster": spares[spare]["cluster"],
                     "patch_cell": inst, "distance_um": round(gap / arguments.dbu, 2)})
    masters = defaultdict(int)
    for master in logic.masters.values():
        masters[master] += 1
    gaps = [entry["distance_um"] for entry in used]
    summary = {
        "patch_cells": len(logic.masters),
        "cells_by_master": dict(sorted(masters.items())),
        "spares_used": used,
        "spares_free_before": sum(spare["free"] for spare in spares.values()),
        "new_nets": len(new_nets),
        "rewired_pins": [f"{inst}/{pin}" for inst, pin, _ in rewires],
        "rewired_ports": [port for port, _ in port_rewires],
        "distance_mean_um": round(sum(gaps) / len(gaps), 2) if gaps else 0.0,
        "distance_max_um": max(gaps) if gaps else 0.0,
    }
    with open(arguments.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"Patch: {len(logic.masters)} cells on spares, {len(new_nets)} new nets, "
          f"{len(rewires)} start pins and {len(port_rewires)} ports rewired")
    for master, count in sorted(masters.items()):
        print(f"Patch cells: {count:4d} {master}")
    print(f"Patch spares: {summary['distance_mean_um']:.2f} um from their estimates on average, "
          f"{summary['distance_max_um']:.2f} um at most")


if __name__ == "__main__":
    main()
