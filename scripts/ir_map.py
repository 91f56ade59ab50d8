#!/usr/bin/env python3
# ============================================================================
# ir_map.py   supply drop map by tile, with what sits there
# ============================================================================

import argparse
import bisect
import csv
import math
import os
import re
import struct
import sys
import textwrap
import tomllib
import zlib
from collections import Counter, defaultdict

import numpy as np

RAILS          = ("VDD", "VSS")
STRAP_LAYERS   = ("M5", "M6", "M7", "M8", "M9")
CUT_LAYERS     = ("V4", "V5", "V6", "V7", "V8")
VOLTAGE_FIELDS = ("Instance", "X location", "Y location", "Voltage")
UNIT_FIELDS    = ("instance", "unit")
MACRO_MARGIN   = 2.0
WORST_COUNT    = 10
PICTURE_WIDTH  = 800
ORIENTS        = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Each way of the table is a unit, since the ways stand apart in the floorplan
INDEXED_SCOPES = ("u_table",)
CLOCK_CELL     = re.compile(r"^(clkbuf|clkload|clkinv|cts)")
COMPONENT      = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT      = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class InputError(Exception):
    pass


def open_input(path, what, mode="r"):
    if not os.path.isfile(path):
        raise InputError(f"no {what} '{path}'")
    return open(path, mode) if "b" in mode else open(path, mode, newline="")


# ----------------------------------------------------------------------------
# Node voltages
# ----------------------------------------------------------------------------

def read_voltages(path, rail, feed):
    names, xs, ys, volts = [], [], [], []
    with open_input(path, f"{rail} voltage file") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header:
            raise InputError(f"{path} is empty")
        header = [field.strip() for field in header]
        missing = [field for field in VOLTAGE_FIELDS if field not in header]
        if missing:
            raise InputError(f"{path} has no column {', '.join(missing)} (header: {','.join(header)})")
        name_at, x_at, y_at, volt_at = (header.index(field) for field in VOLTAGE_FIELDS)
        for row in reader:
            text = ",".join(row)
            if len(row) != len(header):
                raise InputError(f"{path} line {reader.line_num}: {len(row)} fields where the header has "
                                 f"{len(header)}: '{text[:100]}'")
            try:
                x, y, volt = float(row[x_at]), float(row[y_at]), float(row[volt_at])
            except ValueError:
                raise InputError(f"{path} line {reader.line_num}: cannot read '{text[:100]}'") from None
            if not (math.isfinite(x) and math.isfinite(y) and math.isfinite(volt)):
                raise InputError(f"{path} line {reader.line_num}: value not finite: '{text[:100]}'")
            names.append(row[name_at].replace("\\", ""))
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not names:
        raise InputError(f"{path} holds no {rail} nodes")

    # Ground drop is the rise above the feed
    volts = np.array(volts)
    drop = feed - volts if rail == "VDD" else volts - feed
    return {"names": names, "x": np.array(xs), "y": np.array(ys), "drop": drop * 1000.0}


# ----------------------------------------------------------------------------
# Macro sizes, unit names and feed points
# ----------------------------------------------------------------------------

def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro, block, size = None, False, None
        with open_input(path, "LEF") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, block, size = words[1], False, None
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    if block and size:
                        sizes[macro] = size
                    macro = None
    if not sizes:
        raise InputError(f"no block macro with a SIZE in {' '.join(paths)}")
    return sizes


def read_units(path):
    units = {}
    with open_input(path, "unit file") as handle:
        reader = csv.reader(handle)
        header = [field.strip().lower() for field in next(reader, [])]
        missing = [field for field in UNIT_FIELDS if field not in header]
        if missing:
            raise InputError(f"{path} has no column {', '.join(missing)}")
        name_at, unit_at = header.index("instance"), header.index("unit")
        for row in reader:
            if len(row) != len(header) or not row[name_at].strip() or not row[unit_at].strip():
                raise InputError(f"{path} line {reader.line_num}: cannot read '{','.join(row)[:100]}'")
            units[row[name_at].strip().replace("\\", "")] = row[unit_at].strip()
    if not units:
        raise InputError(f"{path} names no instance")
    return units


def read_feeds(path):
    try:
        with open_input(path, "feed point file", "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        feeds = {rail: [(float(x), float(y)) for _layer, x, y in sources[rail]] for rail in RAILS}
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no feed points of both rails under [power] sources ({error})") from None
    for rail, points in feeds.items():
        if not points:
            raise InputError(f"{path} gives {rail} no feed point")
    return feeds


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_via(tokens, where):
    name = tokens[1]
    if "LAYERS" in tokens:
        cut = tokens[tokens.index("LAYERS") + 2]
        cuts = 1
        if "ROWCOL" in tokens:
            at = tokens.index("ROWCOL")
            cuts = int(tokens[at + 1]) * int(tokens[at + 2])
        return name, (cut, cuts)
    layers = [tokens[at + 1] for at, token in enumerate(tokens) if token == "RECT"]
    cut_layers = {layer for layer in layers if layer.startswith("V")}
    if len(cut_layers) != 1:
        raise InputError(f"{where}: via {name} has no single cut layer")
    cut = cut_layers.pop()
    return name, (cut, layers.count(cut))


class TokenError(Exception):
    def __init__(self, at, message):
        super().__init__(message)
        self.at = at


def integer(tokens, at):
    try:
        return int(tokens[at])
    except ValueError:
        raise TokenError(at, f"'{tokens[at]}' is not an integer") from None


def read_point(tokens, at, previous):
    try:
        close = tokens.index(")", at)
    except ValueError:
        raise TokenError(at, "point without ')'") from None
    if close - at - 1 not in (2, 3):
        raise TokenError(at, f"point '{' '.join(tokens[at:close + 1])}' not understood")
    point = []
    for axis in range(2):
        if tokens[at + 1 + axis] == "*":
            if previous is None:
                raise TokenError(at, "'*' in the first point of a path")
            point.append(previous[axis])
        else:
            point.append(integer(tokens, at + 1 + axis))
    return tuple(point), close + 1


def read_wiring(tokens, at, rail, layout):
    while True:
        layer, width = tokens[at], integer(tokens, at + 1)
        at += 2
        while tokens[at] == "+" and tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
            at += 3
        previous = None
        while at < len(tokens) and tokens[at] not in ("NEW", "+"):
            token = tokens[at]
            if token == "(":
                point, at = read_point(tokens, at, previous)
                if previous is not None and width > 0 and layer in STRAP_LAYERS:
                    layout["wires"].append((rail, layer, width, previous, point))
                previous = point
            elif token == "MASK":
                at += 2
            elif token == "DO":
                raise TokenError(at, "via arrays (DO ... BY) are not read")
            else:
                if previous is None:
                    raise TokenError(at, f"via {token} before any point")
                layout["placed_vias"][rail].append((token, previous))
                at += 1
                if at < len(tokens) and tokens[at] in ORIENTS:
                    at += 1
        if at >= len(tokens) or tokens[at] == "+":
            return at
        at += 1


def read_special_net(tokens, rail, layout):
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        at = tokens.index(")", at) + 1
    while at < len(tokens):
        if tokens[at] != "+":
            raise TokenError(at, f"'{tokens[at]}' not understood")
        key = tokens[at + 1]
        if key in ("ROUTED", "FIXED", "COVER"):
            at = read_wiring(tokens, at + 2, rail, layout)
        elif key == "SHIELD":
            at = read_wiring(tokens, at + 3, rail, layout)
        elif key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "PATTERN", "ESTCAP", "ORIGINAL"):
            at += 3
        elif key == "FIXEDBUMP":
            at += 2
        else:
            raise TokenError(at, f"'+ {key}' is not read here")


def read_component(statement, macro_sizes, layout, where):
    match = COMPONENT.match(statement)
    placed = PLACEMENT.search(statement)
    if not match:
        raise InputError(f"{where}: component not understood: '{statement[:100]}'")
    name, master = match.group(1), match.group(2)
    if name.startswith("FILLER_"):
        return
    if not placed:
        if re.search(r"\b(PLACED|FIXED|COVER)\b", statement):
            raise InputError(f"{where}: component {name}: placement not understood")
        raise InputError(f"{where}: component {name} is not placed")
    scale = layout["units"]
    x, y, orient = int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4)
    name = name.replace("\\", "")
    if master in macro_sizes:
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        layout["macros"].append((name, master, (x, y, x + width, y + height)))
    else:
        layout["cells"].append((name, master, x, y))


def read_rail(lines, rail, layout, path):
    tokens, starts = [], []
    for _number, text in lines:
        starts.append(len(tokens))
        tokens.extend(text.split())
    tokens[-1] = tokens[-1][:-1]
    if not tokens[-1]:
        tokens.pop()
    try:
        read_special_net(tokens, rail, layout)
    except TokenError as error:
        number = lines[bisect.bisect_right(starts, error.at) - 1][0]
        raise InputError(f"{path} line {number}: special net {rail}: {error}") from None
    except IndexError:
        raise InputError(f"{path} line {lines[-1][0]}: special net {rail} ends early") from None


def read_def(path, macro_sizes):
    layout = {"units": None, "die": None, "vias": {}, "cells": [], "macros": [], "wires": [],
              "placed_vias": {rail: [] for rail in RAILS}}
    declared, counted, ended = {}, Counter(), set()
    rails_seen = set()
    section, statement, start = None, [], 0

    with open_input(path, "DEF") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = f"{path} line {start or number}"

            # Header and section starts
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    if len(words) < 4 or not words[3].isdigit():
                        raise InputError(f"{where}: units not understood: '{text}'")
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    values = re.findall(r"-?\d+", text)
                    if len(values) != 4:
                        raise InputError(f"{where}: only a rectangular die area is read: '{text}'")
                    layout["die"] = tuple(int(value) for value in values)
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    if len(words) < 2 or not words[1].isdigit():
                        raise InputError(f"{where}: section start not understood: '{text}'")
                    if words[0] == "COMPONENTS" and not layout["units"]:
                        raise InputError(f"{where}: COMPONENTS before UNITS")
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "NETS" and {"COMPONENTS", "SPECIALNETS"} <= ended:
                    break
                continue

            # Statements of a section
            if not statement and text.startswith("END"):
                if text != f"END {section}":
                    raise InputError(f"{where}: '{text}' inside {section}")
                ended.add(section)
                section = None
                continue
            if not statement:
                start = number
                if not text.startswith("-"):
                    raise InputError(f"{where}: '{text[:100]}' in {section} not understood")
            statement.append((number, text))
            if not text.endswith(";"):
                continue
            lines, statement, where, start = statement, [], f"{path} line {start}", 0
            counted[section] += 1
            joined = " ".join(text for _number, text in lines)[:-1].strip()
            try:
                if section == "COMPONENTS":
                    read_component(joined, macro_sizes, layout, where)
                elif section == "VIAS":
                    name, via = read_via(joined.split(), where)
                    layout["vias"][name] = via
                else:
                    words = lines[0][1].split()
                    if len(words) > 1 and words[1] in RAILS:
                        rails_seen.add(words[1])
                        read_rail(lines, words[1], layout, path)
            except (ValueError, IndexError) as error:
                raise InputError(f"{where}: {section} statement not understood ({error})") from None

    # Sections and nets the map needs
    if section is not None:
        raise InputError(f"{path} ends inside {section}")
    if not layout["units"] or not layout["die"]:
        raise InputError(f"{path} has no {'UNITS' if not layout['units'] else 'DIEAREA'}")
    for needed in ("COMPONENTS", "SPECIALNETS"):
        if needed not in ended:
            raise InputError(f"{path} has no {needed} section")
        if counted[needed] != declared[needed]:
            raise InputError(f"{path}: {needed} declares {declared[needed]} and holds {counted[needed]}")
    for rail in RAILS:
        if rail not in rails_seen:
            raise InputError(f"{path}: SPECIALNETS has no net {rail}")
        if not any(wire[0] == rail for wire in layout["wires"]):
            raise InputError(f"{path}: {rail} has no straps on {', '.join(STRAP_LAYERS)}")
    if not layout["macros"]:
        raise InputError(f"{path} places none of the macros {', '.join(sorted(macro_sizes))}")

    # Vias by cut layer, and everything in microns
    scale = layout["units"]
    layout["die"] = tuple(value / scale for value in layout["die"])
    vias = {}
    for rail, placed in layout["placed_vias"].items():
        vias[rail] = []
        for name, (x, y) in placed:
            if name not in layout["vias"]:
                raise InputError(f"{path}: via {name} of {rail} is not in the VIAS section")
            cut, cuts = layout["vias"][name]
            if cut in CUT_LAYERS:
                vias[rail].append((cut, cuts, x / scale, y / scale))
    layout["placed_vias"] = vias

    straps = []
    for rail, layer, width, (ax, ay), (bx, by) in layout["wires"]:
        half = width / 2
        if ax == bx:
            box = (ax - half, min(ay, by), ax + half, max(ay, by))
            key = (rail, layer, "vertical", ax, width)
        elif ay == by:
            box = (min(ax, bx), ay - half, max(ax, bx), ay + half)
            key = (rail, layer, "horizontal", ay, width)
        else:
            raise InputError(f"{path}: {rail} has a diagonal wire on {layer}")
        straps.append((key, tuple(value / scale for value in box)))
    layout["straps"] = straps
    layout["masters"] = {name: master for name, master, *_place in layout["cells"] + layout["macros"]}
    return layout


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

class Grid:
    def __init__(self, die, tile):
        self.x0, self.y0, self.x1, self.y1 = die
        self.tile = tile
        self.columns = max(1, math.ceil((self.x1 - self.x0) / tile - 1e-9))
        self.rows = max(1, math.ceil((self.y1 - self.y0) / tile - 1e-9))

    def index(self, x, y):
        column = np.clip(((np.asarray(x) - self.x0) / self.tile).astype(int), 0, self.columns - 1)
        row = np.clip(((np.asarray(y) - self.y0) / self.tile).astype(int), 0, self.rows - 1)
        return row * self.columns + column

    def box(self, index):
        row, column = divmod(int(index), self.columns)
        x0, y0 = self.x0 + column * self.tile, self.y0 + row * self.tile
        return (x0, y0, min(x0 + self.tile, self.x1), min(y0 + self.tile, self.y1))


def tile_drops(nodes, grid, rail):
    outside = ((nodes["x"] < grid.x0 - 1e-6) | (nodes["x"] > grid.x1 + 1e-6) |
               (nodes["y"] < grid.y0 - 1e-6) | (nodes["y"] > grid.y1 + 1e-6))
    if outside.any():
        first = int(np.argmax(outside))
        raise InputError(f"{rail} node {nodes['names'][first]} at ({nodes['x'][first]:.3f}, "
                         f"{nodes['y'][first]:.3f}) lies outside the die")
    tiles = grid.index(nodes["x"], nodes["y"])
    size = grid.columns * grid.rows
    count = np.bincount(tiles, minlength=size)
    total = np.bincount(tiles, weights=nodes["drop"], minlength=size)
    worst = np.full(size, -np.inf)
    np.maximum.at(worst, tiles, nodes["drop"])
    mean = np.divide(total, count, out=np.full(size, np.nan), where=count > 0)
    return {"tile": tiles, "count": count, "worst": worst, "mean": mean}


def write_tiles(path, grid, drops):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["x0_um", "y0_um", "x1_um", "y1_um", "worst_mV", "mean_mV", "nodes"])
        for index in range(grid.columns * grid.rows):
            box = [f"{value:.3f}" for value in grid.box(index)]
            if drops["count"][index]:
                writer.writerow(box + [f"{drops['worst'][index]:.3f}", f"{drops['mean'][index]:.3f}",
                                       int(drops["count"][index])])
            else:
                writer.writerow(box + ["", "", 0])


# ----------------------------------------------------------------------------
# Contents of a tile
# ----------------------------------------------------------------------------

# A cell goes to the tile of its node on the rail, as its drop does, and to
# that of its origin where the rail has no node for it
def tile_cells(cells, nodes, drops, grid):
    node_tiles = dict(zip(nodes["names"], drops["tile"].tolist()))
    by_tile = defaultdict(list)
    for cell in cells:
        tile = node_tiles.get(cell[0])
        by_tile[int(grid.index(cell[2], cell[3])) if tile is None else tile].append(cell)
    return by_tile


def unit_of(name, units):
    if name in units:
        return units[name]
    scopes = name.split(".")
    if len(scopes) == 1:
        return re.sub(r"\d+", "*", name)
    if scopes[0] in INDEXED_SCOPES and len(scopes) > 2 and scopes[1].startswith("g_"):
        return ".".join(scopes[:2])
    return scopes[0]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def macro_edges(box, macros):
    near = (box[0] - MACRO_MARGIN, box[1] - MACRO_MARGIN, box[2] + MACRO_MARGIN, box[3] + MACRO_MARGIN)
    found = []
    for name, _master, (x0, y0, x1, y1) in macros:
        edges = {"west": (x0, y0, x0, y1), "east": (x1, y0, x1, y1),
                 "south": (x0, y0, x1, y0), "north": (x0, y1, x1, y1)}
        sides = [side for side, (ax, ay, bx, by) in edges.items()
                 if ax <= near[2] and bx >= near[0] and ay <= near[3] and by >= near[1]]
        if sides:
            found.append(f"{name} {'/'.join(sides)}")
        elif x0 <= box[0] and box[2] <= x1 and y0 <= box[1] and box[3] <= y1:
            found.append(f"{name} (tile inside)")
    return found


def describe_tile(rank, index, rail, grid, drops, nodes, layout, cells_by_tile, units, feeds):
    box = grid.box(index)
    members = np.nonzero(drops["tile"] == index)[0]
    worst_node = int(members[np.argmax(nodes["drop"][members])])
    worst_name = nodes["names"][worst_node]
    master = layout["masters"].get(worst_name, "fill" if worst_name.startswith("FILLER_") else "not in DEF")

    lines = [f"{rank:2d}  tile ({box[0]:.1f}, {box[1]:.1f})-({box[2]:.1f}, {box[3]:.1f})  "
             f"worst {drops['worst'][index]:.2f} mV  mean {drops['mean'][index]:.2f} mV  "
             f"nodes {int(drops['count'][index])}"]

    def add(label, items):
        text = ", ".join(items) if items else "none"
        wrapped = textwrap.wrap(text, width=100, initial_indent=f"    {label:<12}",
                                subsequent_indent=" " * 16, break_on_hyphens=False)
        lines.extend(wrapped)

    add("worst node", [f"{worst_name} ({master}) at "
                       f"({nodes['x'][worst_node]:.3f}, {nodes['y'][worst_node]:.3f})"])

    # Cells by unit, clock buffers, macros
    counts = Counter(unit_of(name, units) for name, _master, _x, _y in cells_by_tile[index])
    add("cells", [f"{unit} {count}" for unit, count in counts.most_common()])
    clocks = sorted((name, master) for name, master, _x, _y in cells_by_tile[index] if CLOCK_CELL.match(name))
    add("clock", [f"{name} {master}" for name, master in clocks])
    add("macro edges", macro_edges(box, layout["macros"]))

    # Straps and vias
    for net in RAILS:
        crossing = {key for key, strap in layout["straps"] if key[0] == net and overlaps(strap, box)}
        parts = []
        for layer in STRAP_LAYERS:
            keys = [key for key in crossing if key[1] == layer]
            parts.append(f"{layer} {len(keys)} ({sum(key[4] for key in keys) / layout['units']:.2f} um)")
        lines.append(f"    {net + ' straps':<12}" + "  ".join(parts))
    vias = Counter()
    cuts = Counter()
    for cut, count, x, y in layout["placed_vias"][rail]:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            vias[cut] += 1
            cuts[cut] += count
    parts = [f"{cut} {vias[cut]} ({cuts[cut]} cuts)" for cut in CUT_LAYERS]
    lines.append(f"    {rail + ' vias':<12}" + "  ".join(parts))

    if feeds:
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        nearest = min(math.dist(centre, point) for point in feeds[rail])
        add("feed", [f"nearest {rail} feed point {nearest:.1f} um from the tile centre"])
    return lines


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

GLYPHS = {
    "0": " ### |#   #|#  ##|# # #|##  #|#   #| ### ",
    "1": "  #  | ##  |  #  |  #  |  #  |  #  | ### ",
    "2": " ### |#   #|    #|   # |  #  | #   |#####",
    "3": "#####|   # |  #  |   # |    #|#   #| ### ",
    "4": "   # |  ## | # # |#  # |#####|   # |   # ",
    "5": "#####|#    |#### |    #|    #|#   #| ### ",
    "6": "  ## | #   |#    |#### |#   #|#   #| ### ",
    "7": "#####|    #|   # |  #  | #   | #   | #   ",
    "8": " ### |#   #|#   #| ### |#   #|#   #| ### ",
    "9": " ### |#   #|#   #| ####|    #|   # | ##  ",
    ".": "     |     |     |     |     | ##  | ##  ",
    ",": "     |     |     |     | ##  |  #  | #   ",
    "%": "##   |##  #|   # |  #  | #   |#  ##|   ##",
    "(": "   # |  #  | #   | #   | #   |  #  |   # ",
    ")": " #   |  #  |   # |   # |   # |  #  | #   ",
    "-": "     |     |     |#####|     |     |     ",
    " ": "     |     |     |     |     |     |     ",
    "D": "#### |#   #|#   #|#   #|#   #|#   #|#### ",
    "S": " ####|#    |#    | ### |    #|    #|#### ",
    "V": "#   #|#   #|#   #|#   #|#   #| # # |  #  ",
    "a": "     |     | ### |    #| ####|#   #| ####",
    "b": "#    |#    |# ## |##  #|#   #|#   #|#### ",
    "c": "     |     | ### |#    |#    |#   #| ### ",
    "d": "    #|    #| ## #|#  ##|#   #|#   #| ####",
    "e": "     |     | ### |#   #|#####|#    | ### ",
    "f": "  ## | #  #| #   |###  | #   | #   | #   ",
    "g": "     | ####|#   #|#   #| ####|    #| ### ",
    "h": "#    |#    |# ## |##  #|#   #|#   #|#   #",
    "i": "  #  |     | ##  |  #  |  #  |  #  | ### ",
    "k": "#    |#    |#  # |# #  |##   |# #  |#  # ",
    "l": " ##  |  #  |  #  |  #  |  #  |  #  | ### ",
    "m": "     |     |## # |# # #|# # #|#   #|#   #",
    "n": "     |     |# ## |##  #|#   #|#   #|#   #",
    "o": "     |     | ### |#   #|#   #|#   #| ### ",
    "p": "     |     |#### |#   #|#### |#    |#    ",
    "r": "     |     |# ## |##  #|#    |#    |#    ",
    "s": "     |     | ####|#    | ### |    #|#### ",
    "t": " #   | #   |###  | #   | #   | #  #|  ## ",
    "u": "     |     |#   #|#   #|#   #|#  ##| ## #",
    "w": "     |     |#   #|#   #|# # #|# # #| # # ",
    "x": "     |     |#   #| # # |  #  | # # |#   #",
    "y": "     |     |#   #|#   #| ####|    #| ### ",
    ":": "     | ##  | ##  |     | ##  | ##  |     ",
}

# Viridis, sampled at five points
COLOUR_STOPS = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], float)
EMPTY_COLOUR = (205, 205, 205)
MACRO_COLOUR = (255, 255, 255)
WORST_COLOUR = (230, 20, 20)
FEED_COLOUR  = (0, 0, 0)


def colours(values):
    position = np.clip(values, 0.0, 1.0) * (len(COLOUR_STOPS) - 1)
    low = np.minimum(position.astype(int), len(COLOUR_STOPS) - 2)
    part = (position - low)[..., None]
    return (COLOUR_STOPS[low] * (1 - part) + COLOUR_STOPS[low + 1] * part).astype(np.uint8)


def text_width(text, size):
    return len(text) * 6 * size


def draw_text(image, x, y, text, colour, size=2, shadow=None):
    if shadow is not None:
        draw_text(image, x + 1, y + 1, text, shadow, size)
    for position, character in enumerate(text):
        rows = GLYPHS[character].split("|")
        for row, pattern in enumerate(rows):
            for column, mark in enumerate(pattern):
                if mark == "#":
                    left = x + (position * 6 + column) * size
                    top = y + row * size
                    image[top:top + size, left:left + size] = colour


def draw_box(image, left, top, right, bottom, colour, thickness):
    height, width = image.shape[:2]
    left, right = max(0, left), min(width, right)
    top, bottom = max(0, top), min(height, bottom)
    image[top:top + thickness, left:right] = colour
    image[bottom - thickness:bottom, left:right] = colour
    image[top:bottom, left:left + thickness] = colour
    image[top:bottom, right - thickness:right] = colour


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, rail, grid, drops, layout, worst_tiles, feeds, title):
    margin, top, bottom = 12, 34, 70
    scale = PICTURE_WIDTH / (grid.x1 - grid.x0)
    map_height = round((grid.y1 - grid.y0) * scale)
    image = np.full((top + map_height + bottom, PICTURE_WIDTH + 2 * margin, 3), 255, np.uint8)

    def pixel(x, y):
        return margin + round((x - grid.x0) * scale), top + round((grid.y1 - y) * scale)

    # Tiles by worst drop
    filled = drops["count"] > 0
    low, high = drops["worst"][filled].min(), drops["worst"][filled].max()
    span = high - low if high > low else 1.0
    tile_colours = colours((np.where(filled, drops["worst"], low) - low) / span)
    tile_colours[~filled] = EMPTY_COLOUR
    xs = grid.x0 + (np.arange(PICTURE_WIDTH) + 0.5) / scale
    ys = grid.y1 - (np.arange(map_height) + 0.5) / scale
    pixel_tiles = grid.index(xs[None, :], ys[:, None])
    image[top:top + map_height, margin:margin + PICTURE_WIDTH] = tile_colours[pixel_tiles]

    # Macros, feed points, worst tiles, die
    for _name, _master, (x0, y0, x1, y1) in layout["macros"]:
        left, upper = pixel(x0, y1)
        right, lower = pixel(x1, y0)
        draw_box(image, left, upper, right, lower, MACRO_COLOUR, 2)
    for x, y in feeds.get(rail, []) if feeds else []:
        column, row = pixel(x, y)
        image[row - 1:row + 2, column - 1:column + 2] = FEED_COLOUR
    for rank, index in enumerate(worst_tiles, 1):
        x0, y0, x1, y1 = grid.box(index)
        left, upper = pixel(x0, y1)
        right, lower = pixel(x1, y0)
        draw_box(image, left, upper, right, lower, WORST_COLOUR, 2)
        draw_text(image, left + 4, upper + 4, str(rank), (255, 255, 255), 1, shadow=(0, 0, 0))
    draw_box(image, margin - 1, top - 1, margin + PICTURE_WIDTH + 1, top + map_height + 1, (0, 0, 0), 1)
    draw_text(image, margin, 8, title, (0, 0, 0), 2)

    # Colour scale and key
    bar_top, bar_width = top + map_height + 12, 320
    image[bar_top:bar_top + 14, margin:margin + bar_width] = colours(np.linspace(0, 1, bar_width))[None, :, :]
    draw_box(image, margin, bar_top, margin + bar_width, bar_top + 14, (0, 0, 0), 1)
    for value, anchor in ((low, 0.0), ((low + high) / 2, 0.5), (high, 1.0)):
        label = f"{value:.2f}" + (" mV" if anchor == 1.0 else "")
        left = margin + round(anchor * bar_width) - round(anchor * text_width(label, 2))
        draw_text(image, left, bar_top + 22, label, (0, 0, 0), 2)
    key_left = margin + bar_width + 40
    draw_text(image, key_left, bar_top, "worst drop in each tile", (0, 0, 0), 1)
    draw_text(image, key_left, bar_top + 14, "white: macros   red: the ten worst tiles", (0, 0, 0), 1)
    draw_text(image, key_left, bar_top + 28, "grey: no nodes" + ("   dots: feed points" if feeds else ""),
              (0, 0, 0), 1)
    write_png(path, image)
    return low, high


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="ir_map.py")
    parser.add_argument("ir_dir", help="ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a macro, once a file")
    parser.add_argument("--units", help="CSV of instance,unit")
    parser.add_argument("--sources", help="feed points (TOML of [power] sources)")
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    parser.add_argument("--supply", type=float, default=0.70, help="VDD feed voltage")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()
    if arguments.tile <= 0 or arguments.supply <= 0:
        raise InputError("tile size and supply must be positive")

    # The voltage files are read first, since they fail fastest
    feeds_at = {"VDD": arguments.supply, "VSS": 0.0}
    nodes = {rail: read_voltages(os.path.join(arguments.ir_dir, f"{rail}.voltage.csv"), rail, feeds_at[rail])
             for rail in RAILS}
    units = read_units(arguments.units) if arguments.units else {}
    feeds = read_feeds(arguments.sources) if arguments.sources else {}
    layout = read_def(arguments.def_file, read_macro_sizes(arguments.lef))

    grid = Grid(layout["die"], arguments.tile)
    os.makedirs(arguments.out, exist_ok=True)
    summary = []
    for rail in RAILS:
        drops = tile_drops(nodes[rail], grid, rail)
        cells_by_tile = tile_cells(layout["cells"], nodes[rail], drops, grid)
        write_tiles(os.path.join(arguments.out, f"{rail}_tiles.csv"), grid, drops)

        filled = np.nonzero(drops["count"])[0]
        order = filled[np.lexsort((-drops["mean"][filled], -drops["worst"][filled]))]
        worst_tiles = [int(index) for index in order[:WORST_COUNT]]
        lines = [f"{rail} worst tiles of {arguments.tile:g} um, drop from {feeds_at[rail]:.2f} V"]
        for rank, index in enumerate(worst_tiles, 1):
            lines += describe_tile(rank, index, rail, grid, drops, nodes[rail], layout,
                                   cells_by_tile, units, feeds)
        with open(os.path.join(arguments.out, f"{rail}_worst.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines) + "\n")

        worst = int(np.argmax(nodes[rail]["drop"]))
        drop = nodes[rail]["drop"][worst]
        share = 100.0 * drop / (arguments.supply * 1000.0)
        box = grid.box(drops["tile"][worst])
        title = f"{rail} drop, worst {drop:.2f} mV ({share:.2f}%), {arguments.tile:g} um tiles"
        low, high = draw_map(os.path.join(arguments.out, f"{rail}_map.png"), rail, grid, drops, layout,
                             worst_tiles, feeds, title)
        summary.append(f"{rail}  worst drop {drop:.2f} mV, {share:.2f}% of {arguments.supply:.2f} V, "
                       f"at ({nodes[rail]['x'][worst]:.3f}, {nodes[rail]['y'][worst]:.3f}) on "
                       f"{nodes[rail]['names'][worst]}, tile ({box[0]:.0f}, {box[1]:.0f})-"
                       f"({box[2]:.0f}, {box[3]:.0f}), map scale {low:.2f} to {high:.2f} mV")

    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"FAIL ir-map: {error}")
        sys.exit(1)
