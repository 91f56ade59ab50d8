#!/usr/bin/env python3
# ============================================================================
# spare_usage.py   spare cells used and left, from the DEF
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"spare_c(\d+)_tielo$")


class Layout:
    def __init__(self, path):
        self.units = 1000
        self.components = {}
        self.pins = defaultdict(dict)
        self.nets = {}
        self.lengths = {}
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if section is None:
                    if fields[0] == "UNITS":
                        self.units = int(fields[3])
                    elif fields[0] in ("COMPONENTS", "NETS"):
                        section = fields[0]
                    continue
                if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                    section = None
                    continue
                statement.extend(fields)
                if statement[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    self.component(statement)
                else:
                    self.net(statement)
                statement = []

    def component(self, words):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]))
        self.components[name] = (master, place)

    def net(self, words):
        name = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            inst, pin = words[index + 1], words[index + 2]
            if inst != "PIN":
                pins.append((inst, pin))
                self.pins[inst][pin] = name
            index += 4
        self.nets[name] = pins

        # Routed length: each path is a chain of points, '*' repeating the
        # coordinate before it
        length = 0
        last = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                last = None
                index += 2
                continue
            if word == "RECT":
                index += 6
                continue
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last:
                    length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                index = words.index(")", index) + 1
                continue
            index += 1
        self.lengths[name] = length


def read_lef(lef_paths):
    """Signal pin directions and the size of every macro."""
    directions = defaultdict(dict)
    sizes = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "SIZE" and macro and not pin:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin:
                    directions[macro][pin] = fields[1]
                elif fields[0] == "USE" and pin and fields[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                    pin = None
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return directions, sizes


def regions(layout, sizes):
    """The band above the macro row, and each gap between macro columns."""
    spans = []
    top = 0
    for master, place in layout.components.values():
        if place and master in sizes and master.startswith("fakeram"):
            width, height = (round(size * layout.units) for size in sizes[master])
            spans.append((place[0], place[0] + width))
            top = max(top, place[1] + height)
    if not spans:
        raise SystemExit("FAIL spare usage: the DEF has no macro to find the macro row by")
    spans.sort()
    columns = [list(spans[0])]
    for low, high in spans[1:]:
        if low - columns[-1][1] < layout.units:
            columns[-1][1] = max(columns[-1][1], high)
        else:
            columns.append([low, high])
    channels = [(columns[index][1], columns[index + 1][0]) for index in range(len(columns) - 1)]
    return top, channels


def region_of(place, top, channels, units):
    x, y = place
    if y >= top:
        return "north band"
    for index, (low, high) in enumerate(channels):
        if low <= x < high:
            return f"channel {index + 1}"
    return "macro row edges"


def spares_of(layout, directions, label):
    ties = {}
    for name in layout.components:
        match = TIE.match(name)
        if match:
            ties[int(match.group(1))] = name
    spares = {}
    problems = []
    for name, (master, place) in layout.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        cluster = int(match.group(1))
        if master not in directions:
            problems.append(f"{name}: no LEF view of {master}")
            continue
        if cluster not in ties:
            problems.append(f"{name}: cluster {cluster} has no tie cell")
            continue
        tie_net = layout.pins[ties[cluster]].get("L")
        connected = layout.pins.get(name, {})
        inputs = [pin for pin, way in directions[master].items() if way == "INPUT"]
        outputs = [pin for pin, way in directions[master].items() if way == "OUTPUT"]
        used = any(pin in connected for pin in outputs)
        floating = [pin for pin in inputs if pin not in connected]
        if floating:
            problems.append(f"{name} ({'used' if used else 'unused'}): input {' '.join(floating)} floating")
        if not used:
            loose = [pin for pin in inputs if pin in connected and connected[pin] != tie_net and pin != "CLK"]
            if loose:
                problems.append(f"{name} (unused): input {' '.join(loose)} off its tie net")
        spares[name] = {"master": master, "cluster": cluster, "place": place, "used": used}
    if not spares:
        problems.append("no spare cell (spare_cNN_<kind>_<k>)")
    if problems:
        print(f"FAIL spare usage: {label}", file=sys.stderr)
        for line in problems[:20]:
            print(f"  {line}", file=sys.stderr)
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more", file=sys.stderr)
        sys.exit(1)
    return spares


def table(out, title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    out.write(f"\n{title}\n\n")
    out.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
    for row in rows:
        out.write("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="final", required=True, help="DEF after the ECO")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    directions, sizes = read_lef(arguments.lef)
    start = Layout(arguments.start)
    final = Layout(arguments.final)
    before = spares_of(start, directions, arguments.start)
    after = spares_of(final, directions, arguments.final)
    missing = sorted(set(before) - set(after))
    if missing:
        print(f"FAIL spare usage: {len(missing)} spares of the start are gone, {' '.join(missing[:5])}", file=sys.stderr)
        sys.exit(1)
    moved = sorted(name for name in before if before[name]["place"] != after[name]["place"]
                   or before[name]["master"] != after[name]["master"])
    if moved:
        print(f"FAIL spare usage: {len(moved)} spares moved or changed master, {' '.join(moved[:5])}", file=sys.stderr)
        sys.exit(1)

    used = sorted(name for name in after if after[name]["used"] and not before[name]["used"])
    top, channels = regions(final, sizes)
    units = final.units

    # Patch nets are the signal nets on the spares that the ECO took
    tie_nets = {final.pins[name].get("L") for name in final.components if TIE.match(name)}
    patch_nets = sorted({net for name in used for net in final.pins[name].values() if net not in tie_nets})
    new_nets = set(patch_nets) - set(start.nets)
    if used and not patch_nets:
        print("FAIL spare usage: spares are taken but no net reaches them", file=sys.stderr)
        sys.exit(1)

    out = open(arguments.out, "w") if arguments.out else sys.stdout
    out.write(f"Spare usage of {arguments.final} against {arguments.start}\n")
    out.write(f"{len(after)} spares in {len({spare['cluster'] for spare in after.values()})} clusters, "
              f"{len(used)} taken by this ECO, {sum(spare['used'] for spare in before.values())} taken before\n")

    kinds = sorted({spare["master"] for spare in after.values()})
    by_kind = defaultdict(int)
    by_cluster = defaultdict(int)
    for name in used:
        by_kind[after[name]["master"]] += 1
        by_cluster[after[name]["cluster"]] += 1
    table(out, "Spares taken by kind", ["Master", "Taken"],
          [(kind, by_kind[kind]) for kind in kinds if by_kind[kind]])
    table(out, "Spares taken by cluster", ["Cluster", "Region", "Taken"],
          [(f"c{cluster:02d}", region_of(next(spare["place"] for spare in after.values() if spare["cluster"] == cluster),
                                         top, channels, units), count)
           for cluster, count in sorted(by_cluster.items())])

    out.write(f"\nNorth band above {top / units:.1f} um; macro channels from west to east: "
              + ", ".join(f"{index + 1} at {low / units:.1f} to {high / units:.1f} um"
                          for index, (low, high) in enumerate(channels)) + "\n")
    region_names = ["north band"] + [region_of(((low + high) // 2, 0), top, channels, units) for low, high in channels]
    left = defaultdict(lambda: defaultdict(int))
    for spare in after.values():
        if not spare["used"]:
            left[region_of(spare["place"], top, channels, units)][spare["master"]] += 1
    for name in left:
        if name not in region_names:
            region_names.append(name)
    table(out, "Spares left by kind and region", ["Master"] + region_names + ["All"],
          [[kind] + [left[region][kind] for region in region_names] + [sum(left[region][kind] for region in region_names)]
           for kind in kinds])

    rows = sorted(((final.lengths.get(net, 0), net) for net in patch_nets), reverse=True)
    unrouted = [net for length, net in rows if length == 0 and len(final.nets[net]) > 1]
    if rows:
        length, net = rows[0]
        out.write(f"\nLongest patch net: {net}, {length / units:.1f} um routed "
                  f"({'new' if net in new_nets else 'start net'}, {len(final.nets[net])} pins)\n")
        out.write(f"Patch nets: {len(patch_nets)} ({len(new_nets)} new), {sum(length for length, _ in rows) / units:.1f} um routed\n")
    if arguments.out:
        out.close()
    if unrouted:
        print(f"FAIL spare usage: {len(unrouted)} patch nets have no routing, {' '.join(unrouted[:5])}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
