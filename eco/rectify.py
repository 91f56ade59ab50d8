#!/usr/bin/env python3
# ============================================================================
# rectify.py   patch logic joined to the start at named nets
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict

import fingerprint
import patch as netlists


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def expand(port, target):
    """One (port bit, target) pair for each bit of a ranged port."""
    match = re.match(r"(\w+)\[(\d+):(\d+)\]$", port)
    if not match:
        return [(port, target)]
    name, low, high = match.group(1), int(match.group(2)), int(match.group(3))

    def bit(text, index):
        return re.sub(r"\{i(?:\+(\d+))?\}", lambda m: str(index + int(m.group(1) or 0)), text)

    return [(f"{name}[{index}]", bit(target, index)) for index in range(low, high + 1)]


def read_map(path):
    entries = []
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("# ") and len(text.split()) <= 6:
                section = text[2:]
                continue
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) < 4 or fields[0] not in ("input", "output"):
                raise SystemExit(f"{path}: cannot read '{text}'")
            direction, port, kind = fields[:3]
            targets = fields[3:]
            if kind not in ("pin", "register", "loads", "port"):
                raise SystemExit(f"{path}: unknown kind '{kind}' in '{text}'")
            for index, target in enumerate(targets):
                for bit, resolved in expand(port, target):
                    entries.append((direction, bit, kind, resolved, section, index))
    return entries


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden")
    parser.add_argument("--start", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--fingerprint", required=True)
    parser.add_argument("--logic", help="dump of the synthesized patch logic")
    parser.add_argument("--map", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--work")
    parser.add_argument("--tcl")
    parser.add_argument("--summary")
    parser.add_argument("--ports", help="write the start pin of each patch port and stop")
    parser.add_argument("--tap", default="BUFx2_ASAP7_75t_SL")
    parser.add_argument("--prefix", default="eco12_")
    parser.add_argument("--inserted", nargs="*", default=[])
    arguments = parser.parse_args()
    if not arguments.ports and not all((arguments.golden, arguments.logic, arguments.work, arguments.tcl, arguments.summary)):
        parser.error("a patch needs --golden, --logic, --work, --tcl and --summary")

    # The map names start nets, so it serves only the recorded start
    recorded = {}
    with open(arguments.fingerprint) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                key, value = line.rstrip("\n").split(None, 1)
                recorded[key] = value
    if fingerprint.fingerprint(arguments.start_def) != recorded:
        raise SystemExit(f"{arguments.start_def} is not the start that {arguments.fingerprint} records")

    macros = netlists.macro_directions(arguments.lef)
    cells = {name: data for name, data in netlists.read_liberty(arguments.lib).items() if name not in macros}
    start = netlists.Netlist(arguments.start, cells, macros)
    entries = read_map(arguments.map)
    prefix = arguments.prefix

    # Start pins of each port, for the timing of the patch logic
    if arguments.ports:
        with open(arguments.ports, "w") as out:
            for entry_direction, port, kind, target, _, index in entries:
                if kind in ("pin", "loads"):
                    inst, pin = target.rsplit("/", 1)
                    if inst not in start.masters or pin not in start.pins[inst]:
                        raise SystemExit(f"the start has no connected pin {target}")
                out.write(f"{entry_direction} {port} {kind} {target}\n")
        return

    golden = netlists.Netlist(arguments.golden, cells, macros)
    logic = netlists.Netlist(arguments.logic, cells, macros)

    def direction(netlist, inst, pin):
        return cells[netlist.masters[inst]]["pins"][pin]["direction"]

    def start_pin(text):
        inst, pin = text.rsplit("/", 1)
        if inst not in start.masters or pin not in start.pins[inst]:
            raise SystemExit(f"the start has no connected pin {text}")
        return inst, pin

    # New registers, their output nets and their golden clock neighbours
    new_registers = {}
    for _, _, kind, target, _, _ in entries:
        if kind == "register" and target not in new_registers:
            if target in start.masters:
                raise SystemExit(f"register {target} is already in the start")
            if target not in golden.masters:
                raise SystemExit(f"register {target} is not in the golden netlist")
            match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", golden.masters[target])
            if not match:
                raise SystemExit(f"new register {target} is a {golden.masters[target]}, which has no scan twin here")
            clock = golden.pins[target]["CLK"]
            siblings = sorted(load for load, load_pin in golden.loads[clock] if load_pin == "CLK" and load in start.masters)
            name = prefix + re.sub(r"[^A-Za-z0-9_]", "_", target).strip("_") + "_qn"
            new_registers[target] = {"master": f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}",
                                     "output": name, "data": None, "siblings": siblings}

    # Patch ports on start nets, resolved before anything is rewired
    port_nets = {}
    outputs = {}
    sections = {}
    for port_name, (net, port_direction) in logic.ports.items():
        port_nets[port_name] = net
    used_ports = set()
    for entry_direction, port, kind, target, section, _ in entries:
        if port not in port_nets:
            raise SystemExit(f"the patch logic has no port {port}")
        expected = "INPUT" if entry_direction == "input" else "OUTPUT"
        if logic.ports[port][1] != expected:
            raise SystemExit(f"port {port} is not an {expected.lower()} of the patch logic")
        used_ports.add(port)
        sections[port] = section
        if entry_direction == "input":
            if kind == "pin":
                inst, pin = start_pin(target)
                outputs.setdefault(port, ("input", start.pins[inst][pin]))
            elif kind == "register":
                outputs.setdefault(port, ("input", new_registers[target]["output"]))
            else:
                raise SystemExit(f"input {port} cannot take '{kind}'")
        else:
            outputs.setdefault(port, ("output", []))
            outputs[port][1].append((kind, target))
    unused = sorted(set(port_nets) - used_ports)
    if unused:
        raise SystemExit("patch ports without a place in the map: " + " ".join(unused))

    # A flip-flop output that keeps start loads feeds the patch through a
    # buffer of its own, so that the patch's wires do not slow start paths
    moved_pins = {start_pin(target) for _, _, kind, target, _, _ in entries if kind == "loads"}
    taps = {}
    for port, (role, value) in outputs.items():
        if role != "input" or value not in start.driver:
            continue
        inst, _ = start.driver[value]
        if inst == "PORT" or not cells.get(start.masters[inst], {}).get("sequential"):
            continue
        if not [load for load in start.loads[value] if load not in moved_pins]:
            continue
        if value not in taps:
            name = prefix + "tap_" + re.sub(r"[^A-Za-z0-9_]", "_", value).strip("_")
            if name in start.masters or name in start.driver:
                raise SystemExit(f"tap name {name} is taken in the start")
            taps[value] = name
        outputs[port] = ("input", taps[value])

    # Patch nets become start nets at the inputs and new nets elsewhere
    net_names = {}
    for port, (role, value) in outputs.items():
        if role == "input":
            net_names[port_nets[port]] = value
    new_nets = []

    def patch_net(net):
        if net not in net_names:
            name = prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
            while name in start.driver or name in start.loads or name in new_nets:
                name += "_"
            net_names[net] = name
            new_nets.append(name)
        return net_names[net]

    new_cells = {}
    connections = []
    for inst, master in sorted(logic.masters.items()):
        name = prefix + re.sub(r"[^A-Za-z0-9_]", "_", inst).strip("_")
        if name in start.masters:
            raise SystemExit(f"cell name {name} is taken in the start")
        new_cells[name] = (master, inst)
        for pin, net in logic.pins[inst].items():
            connections.append((name, pin, patch_net(net)))
    for start_net, name in sorted(taps.items()):
        new_cells[name + "_buffer"] = (arguments.tap, None)
        connections.append((name + "_buffer", "A", start_net))
        connections.append((name + "_buffer", "Y", name))
        new_nets.append(name)
    for register in new_registers.values():
        new_nets.append(register["output"])

    rewires = []
    port_rewires = []
    for port, (role, targets) in outputs.items():
        if role != "output":
            continue
        net = patch_net(port_nets[port])
        for kind, target in targets:
            if kind == "register":
                new_registers[target]["data"] = net
            elif kind == "loads":
                inst, pin = start_pin(target)
                if direction(start, inst, pin) != "input":
                    raise SystemExit(f"{target} is not an input pin")
                rewires.append((inst, pin, net))
            elif kind == "port":
                if target not in start.ports or start.ports[target][1] != "OUTPUT":
                    raise SystemExit(f"the start has no output port {target}")
                port_rewires.append((target, net))
    for target, register in new_registers.items():
        if register["data"] is None:
            raise SystemExit(f"no patch output drives register {target}")

    # ------------------------------------------------------------------------
    # Proof against the golden netlist
    # ------------------------------------------------------------------------

    patched = netlists.Netlist.__new__(netlists.Netlist)
    patched.masters = dict(start.masters)
    patched.pins = defaultdict(dict, {inst: dict(pins) for inst, pins in start.pins.items()})
    patched.ports = dict(start.ports)
    for name, (master, _) in new_cells.items():
        patched.masters[name] = master
    for name, pin, net in connections:
        patched.pins[name][pin] = net
    for target, register in new_registers.items():
        patched.masters[target] = register["master"]
        patched.pins[target].update({"D": register["data"], "QN": register["output"], "SE": "scan_en"})
    for inst, pin, net in rewires:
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

    # A netlist cannot hold a cell and a net of one name
    clashes = sorted(set(patched.masters) & (set(patched.driver) | set(patched.loads)))
    if clashes:
        raise SystemExit("names used for a cell and a net: " + " ".join(clashes[:10]))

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
    # Cells by purpose
    # ------------------------------------------------------------------------

    # Each patch cell counts under the map section of every output it feeds
    reach = defaultdict(set)
    for port, (role, _) in outputs.items():
        if role != "output":
            continue
        stack = [port_nets[port]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in logic.driver:
                continue
            seen.add(net)
            inst, _ = logic.driver[net]
            if inst == "PORT":
                continue
            reach[inst].add(sections[port])
            for pin, input_net in logic.pins[inst].items():
                if direction(logic, inst, pin) == "input":
                    stack.append(input_net)
    purposes = defaultdict(int)
    for inst in logic.masters:
        purposes[" and ".join(sorted(reach[inst])) or "no output"] += 1
    if taps:
        purposes["Buffers at start flip-flops"] = len(taps)

    # ------------------------------------------------------------------------
    # Tcl patch and summary
    # ------------------------------------------------------------------------

    def quote(name):
        return "{" + name + "}"

    with open(arguments.tcl, "w") as out:
        out.write("# generated by eco/rectify.py from eco/patch_1_2.map and the synthesized patch logic\n")
        for name in new_nets:
            out.write(f"eco_net {quote(name)}\n")
        for name, (master, _) in sorted(new_cells.items()):
            out.write(f"eco_cell {quote(name)} {master}\n")
        for name, pin, net in connections:
            out.write(f"eco_connect {quote(name)} {pin} {quote(net)}\n")
        for target, register in sorted(new_registers.items()):
            out.write(f"eco_register {quote(target)} {register['master']} {quote(register['data'])} "
                      f"{quote(register['output'])} {{{' '.join(quote(name) for name in register['siblings'])}}}\n")
        for inst, pin, net in rewires:
            out.write(f"eco_rewire {quote(inst)} {pin} {quote(net)}\n")
        for port, net in port_rewires:
            out.write(f"eco_port {quote(port)} {quote(net)}\n")

    masters = defaultdict(int)
    for master, _ in new_cells.values():
        masters[master] += 1
    summary = {
        "new_registers": sorted(new_registers),
        "new_cells": len(new_cells),
        "new_nets": len(new_nets),
        "tap_buffers": sorted(taps.values()),
        "rewired_pins": [f"{inst}/{pin}" for inst, pin, _ in rewires],
        "rewired_ports": [port for port, _ in port_rewires],
        "cells_by_purpose": dict(sorted(purposes.items())),
        "cells_by_master": dict(sorted(masters.items())),
    }
    with open(arguments.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"Patch: {len(new_cells)} new cells, {len(new_registers)} new registers, "
          f"{len(rewires)} start pins and {len(port_rewires)} ports rewired")
    for purpose, count in sorted(purposes.items()):
        print(f"Patch cells: {count:4d} {purpose}")


if __name__ == "__main__":
    main()
