# ============================================================================
# floorplan_picture.py   placed cells coloured by unit
# ============================================================================

import argparse
import collections
import csv
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

# Units in the order of the data flow, then control and test
UNITS = [
    ("u_ingress",         "ingress",     0xf28e2b),
    ("u_walker",          "walker",      0x4e79a7),
    ("u_hash",            "hash",        0x59a14f),
    ("u_rules",           "rules",       0xb07aa1),
    ("u_table",           "table",       0xe15759),
    ("u_table.g_way[0]",  "way 0",       0x9c755f),
    ("u_table.g_way[1]",  "way 1",       0xff9da7),
    ("u_table.g_way[2]",  "way 2",       0xa9a19b),
    ("u_table.g_way[3]",  "way 3",       0x5fa8a2),
    ("u_desc",            "descriptor",  0xedc948),
    ("u_apb",             "APB",         0x2f2f6f),
    ("u_regs",            "registers",   0x9d9de0),
    ("u_mbist",           "memory test", 0x6b8e23),
    ("u_core_reset_sync", "core reset",  0x000000),
    ("clock",             "clock tree",  0x17becf),
]
WAY_FILL = {0: 0xe6d5c9, 1: 0xffe0e4, 2: 0xe6e2e0, 3: 0xd3e9e7}
INK = "#202020"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--units", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1300)
parser.add_argument("--convert", default="convert")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL floorplan-picture: {text}")
    sys.exit(1)


for path in [arguments.def_file, arguments.units] + arguments.lef:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no file {path}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

sizes = {}
for path in arguments.lef:
    master = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

cells = []
with open(arguments.units, newline="") as file:
    rows = csv.reader(file)
    if next(rows, None) != ["instance", "master", "unit", "x_um", "y_um"]:
        fail(f"{arguments.units} has no cell unit header")
    for row in rows:
        if len(row) != 5:
            fail(f"unparsed line in {arguments.units}: {row}")
        name, master, unit, x, y = row
        if master not in sizes:
            fail(f"no size for master {master}")
        cells.append((name, master, unit, float(x), float(y)))
if not cells:
    fail(f"no cells in {arguments.units}")
known = {unit for unit, _, _ in UNITS}
for name, master, unit, x, y in cells:
    if unit not in known:
        fail(f"unit {unit} of {name} has no colour")

# Die area and pin positions from the DEF
die = None
pins = {}
scale = 1000.0
with open(arguments.def_file) as file:
    inside = False
    statement = ""
    for line in file:
        if not inside:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS"):
                inside = True
            continue
        if line.startswith("END PINS"):
            break
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        name = re.match(r"\s*-\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if name and place:
            pins[name.group(1)] = (float(place.group(1)) / scale, float(place.group(2)) / scale)
        statement = ""
if die is None:
    fail(f"no DIEAREA in {arguments.def_file}")
die_x0, die_y0, die_x1, die_y1 = die


def bits(base):
    found = [(int(match.group(1)), name) for name in pins
             for match in [re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)] if match]
    return [name for _, name in sorted(found)]


vector = ["hv_valid"] + bits("hv_data")
descriptor = ["desc_valid"] + bits("desc_data")
apb = sorted(name for name in pins if re.match(r"apb_|pclk$|presetn$", name))
scan = sorted(name for name in pins if re.match(r"scan_|test_mode$|mbist_mode$", name))
for group, names in (("vector", vector), ("descriptor", descriptor), ("APB", apb), ("scan", scan)):
    if len(names) < 2 or any(name not in pins for name in names):
        fail(f"{group} pins missing from {arguments.def_file}")
for name in ("clk", "rst_n"):
    if name not in pins:
        fail(f"pin {name} missing from {arguments.def_file}")

# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------

# Picture area in um, with room for the pin labels and the legend
legend_rows = 3
view_x0, view_x1 = die_x0 - 5.0, die_x1 + 5.0
view_y0, view_y1 = die_y0 - 19.0 - 4.2 * legend_rows, die_y1 + 13.0
width = arguments.width
height = round(width * (view_y1 - view_y0) / (view_x1 - view_x0))
pixel = width / (view_x1 - view_x0)


def to_pixel(x, y):
    return (x - view_x0) * pixel, (view_y1 - y) * pixel


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = []
labels = []


def new_layer(fill, frame=None, width=0, hollow=False):
    number = len(layers) + 1
    layers.append((number, fill, fill if frame is None else frame, width, 1 if hollow else 0))
    return layout.layer(number, 0)


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def arrow(layer, points, thickness=0.7, head=2.6):
    (xa, ya), (xb, yb) = points[-2], points[-1]
    length = ((xb - xa) ** 2 + (yb - ya) ** 2) ** 0.5
    ux, uy = (xb - xa) / length, (yb - ya) / length
    base_x, base_y = xb - ux * head, yb - uy * head
    shaft = db.DPath([db.DPoint(x, y) for x, y in points[:-1]] + [db.DPoint(base_x, base_y)], thickness)
    tip = db.DPolygon([db.DPoint(xb, yb),
                       db.DPoint(base_x - uy * head * 0.5, base_y + ux * head * 0.5),
                       db.DPoint(base_x + uy * head * 0.5, base_y - ux * head * 0.5)])
    top.shapes(layer).insert(shaft)
    top.shapes(layer).insert(tip)


def label(text, x, y, size=13, anchor="centre", back=False, bold=False):
    labels.append((text, x, y, size, anchor, back, bold))


# Layers are drawn in the order they are made, the last on top
background = new_layer(0xfbfbf8, 0x606060, 1)
way_layers = {way: new_layer(fill, 0x606060, 1) for way, fill in WAY_FILL.items()}
unit_layers = {unit: new_layer(colour) for unit, _, colour in UNITS}
channel_layer = new_layer(0x303030, 0x303030, 1, hollow=True)
pin_layer = new_layer(0x505050)
arrow_layer = new_layer(0x101010)

box(background, die_x0, die_y0, die_x1, die_y1)

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------

macros = []
counts = collections.Counter()
density = collections.defaultdict(collections.Counter)
for name, master, unit, x, y in cells:
    cell_width, cell_height = sizes[master]
    counts[unit] += 1
    if master.startswith("fakeram"):
        macros.append((name, x - cell_width / 2, y - cell_height / 2, x + cell_width / 2, y + cell_height / 2))
        continue
    box(unit_layers[unit], x - cell_width / 2, y - cell_height / 2, x + cell_width / 2, y + cell_height / 2)
    density[unit][(int(x // 8), int(y // 8))] += 1

if len(macros) != 12:
    fail(f"{len(macros)} macros, 12 expected")
address = collections.defaultdict(list)
state = []
for name, x0, y0, x1, y1 in macros:
    match = re.search(r"g_way\\?\[(\d+)", name)
    if not match:
        fail(f"macro {name} sits in no way")
    way = int(match.group(1))
    box(way_layers[way], x0, y0, x1, y1)
    if "u_state" in name:
        role = "state"
        state.append((x0, x1))
    else:
        role = "source" if "u_source" in name else "destination"
        address[way].append((x0, x1))
    label(f"way {way}", (x0 + x1) / 2, (y0 + y1) / 2 + 2.2, 14, bold=True)
    label(role, (x0 + x1) / 2, (y0 + y1) / 2 - 2.2, 11)

# Channels between the facing macros
row_top = max(macro[4] for macro in macros)
channels = []
for way in sorted(address):
    if len(address[way]) != 2:
        fail(f"way {way} has {len(address[way])} address macros")
    west, east = sorted(address[way])
    channels.append((f"way {way} channel", west[1], east[0]))
columns = sorted(set(state))
if len(columns) == 2:
    channels.append(("central channel", columns[0][1], columns[1][0]))
for name, x0, x1 in channels:
    box(channel_layer, x0, die_y0 + 0.6, x1, row_top)
    label(name, (x0 + x1) / 2, row_top + 1.8, 12, back=True)

# ----------------------------------------------------------------------------
# Pin bands
# ----------------------------------------------------------------------------

def band(names, layer, text, north, note=""):
    xs = [pins[name][0] for name in names]
    x0, x1 = min(xs), max(xs)
    if x1 - x0 < 4.0:
        x0, x1 = (x0 + x1) / 2 - 2.0, (x0 + x1) / 2 + 2.0
    edge = die_y1 if north else die_y0
    y0, y1 = (edge + 0.5, edge + 2.5) if north else (edge - 2.5, edge - 0.5)
    box(layer, x0, y0, x1, y1)
    text_y = y1 + 2.4 if north else y0 - 2.6
    label(text, (x0 + x1) / 2, text_y, 13)
    if note:
        label(note, (x0 + x1) / 2, text_y + (3.6 if north else -3.6), 12)
    return x0, x1


vector_band = band(vector, unit_layers["u_ingress"], f"hv_valid, hv_data[0] to hv_data[{len(vector) - 2}] in lane order", True,
                   "header vector in, lane 0 at the west")
descriptor_band = band(descriptor, unit_layers["u_desc"], f"desc_valid, desc_data[0] to desc_data[{len(descriptor) - 2}]", True,
                       "descriptor out")
band(apb, unit_layers["u_apb"], "APB, pclk, presetn", False)
band(["clk", "rst_n"], pin_layer, "clk, rst_n", False)
band(scan, pin_layer, "scan, test_mode, mbist_mode", False)

# ----------------------------------------------------------------------------
# Data flow
# ----------------------------------------------------------------------------

# The arrows start and end in the densest spot of a unit's cells above the
# macro row. Table and ways meet on one line along the top of the row.
def densest(unit, above=None):
    spots = [(count, spot) for spot, count in density[unit].items() if above is None or spot[1] * 8 >= above]
    if not spots:
        fail(f"no cells of {unit} to point at")
    _, (column, row) = max(spots)
    return column * 8 + 4.0, row * 8 + 4.0


walker = densest("u_walker", row_top)
table = densest("u_table", row_top + 8)
arrow(arrow_layer, [(walker[0], die_y1 - 0.5), (walker[0], walker[1] + 6)])
arrow(arrow_layer, [(walker[0] + 8, walker[1] - 4), (table[0] - 10, table[1])])
arrow(arrow_layer, [(table[0] + 6, table[1] + 8), (table[0] + 6, die_y1 - 0.5)])
bus_y = row_top + 5.5
centres = [(x0 + x1) / 2 for name, x0, x1 in channels]
top.shapes(arrow_layer).insert(db.DPath([db.DPoint(table[0], table[1] - 8), db.DPoint(table[0], bus_y)], 0.7))
top.shapes(arrow_layer).insert(db.DPath([db.DPoint(min(centres + [table[0]]), bus_y),
                                         db.DPoint(max(centres + [table[0]]), bus_y)], 0.7))
for x in centres:
    arrow(arrow_layer, [(x, bus_y), (x, row_top - 4)], 0.7, 2.6)
for unit, text, _ in UNITS:
    if unit in ("u_walker", "u_hash", "u_regs", "u_desc", "u_table") and density[unit]:
        x, y = densest(unit, row_top + 12)
        label(text, x, y, 13, back=True, bold=True)
if density["u_apb"]:
    x, y = densest("u_apb")
    label("APB", x, y, 13, back=True, bold=True)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

legend_top = die_y0 - 13.0
column_width = (die_x1 - die_x0) / 5
shown = [(unit, text) for unit, text, _ in UNITS if counts[unit]]
for index, (unit, text) in enumerate(shown):
    column, row = divmod(index, legend_rows)
    x = die_x0 + column * column_width
    y = legend_top - row * 4.2
    box(unit_layers[unit], x, y, x + 3.0, y + 2.4)
    label(f"{text}  {counts[unit]:,} cells", x + 4.2, y + 1.2, 13, anchor="west")
label("Arrows follow the data from the vector pins through the walker to the table, out to the way channels, "
      "and from the table merge to the descriptor pins.", die_x0, legend_top - legend_rows * 4.2 - 0.4, 13, anchor="west")

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame, line_width, dither in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
shapes_png = arguments.png + ".shapes.png"
view.save_image_with_options(shapes_png, width, height, 0, 2, 0, db.DBox(view_x0, view_y0, view_x1, view_y1), False)

# KLayout's own font has capitals only, so ImageMagick sets the text in DejaVu Sans
draw = ["font-family 'DejaVu Sans'", f"fill '{INK}'"]
for text, x, y, size, anchor, back, bold in labels:
    px, py = to_pixel(x, y)
    gravity = {"centre": "Center", "west": "West", "east": "East"}[anchor]
    dx = {"centre": px - width / 2, "west": px, "east": width - px}[anchor]
    dy = py - height / 2
    safe = text.replace("'", "")
    draw.append(f"gravity {gravity}")
    draw.append(f"font-size {size}")
    draw.append(f"font-weight {700 if bold else 400}")
    draw.append(f"text-undercolor {'#ffffffd0' if back else 'none'}")
    draw.append(f"text {dx:.1f},{dy:.1f} '{safe}'")
if os.path.exists(arguments.png):
    os.remove(arguments.png)
result = subprocess.run([arguments.convert, shapes_png, "-draw", "\n".join(draw), arguments.png],
                        capture_output=True, text=True)
if result.returncode != 0 or not os.path.isfile(arguments.png):
    fail(f"labels not set: {result.stderr.strip()}")
os.remove(shapes_png)
print(f"Floorplan picture {arguments.png}: {width} x {height} px, {len(cells)} cells, {len(macros)} macros")
