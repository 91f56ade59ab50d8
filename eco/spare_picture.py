# ============================================================================
# spare_picture.py   spare clusters and the spares an ECO used
# ============================================================================

import argparse
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--start", required=True, help="DEF of the base-layer database")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1300)
parser.add_argument("--convert", default="convert")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL spare-picture: {text}")
    sys.exit(1)


sizes = {}
kinds = {}
for path in arguments.lef:
    master = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 2 and words[0] == "CLASS":
                kinds[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))


def components(path):
    found = {}
    die = None
    scale = 1000.0
    inside = False
    statement = ""
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) / scale for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    found[match.group(1)] = (match.group(2), float(match.group(3)) / scale, float(match.group(4)) / scale)
    if die is None or not found:
        fail(f"no die area or no components in {path}")
    return die, found


def spare_outputs(path):
    """Spares whose output pin is on a net in the NETS section"""
    driving = set()
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                for name, pin in re.findall(r"\(\s*(spare_c\d+_[a-z0-9]+_\d+)\s+(\S+)\s*\)", line):
                    if pin in ("Y", "QN"):
                        driving.add(name)
    return driving


die, final = components(arguments.def_file)
_, start = components(arguments.start)
used = spare_outputs(arguments.def_file)
if set(final) != set(start):
    fail("the layout and the base-layer database hold different cells")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
styles = [("die", 0xfbfbf8, 0x606060), ("macro", 0xd0d0d0, 0x808080), ("cell", 0xdde3ea, 0xdde3ea),
          ("spare", 0x2ca02c, 0x2ca02c), ("used", 0xd62728, 0xd62728)]
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(styles)}
top.shapes(layers["die"]).insert(db.DBox(*die))


def draw(layer, master, x, y, grow=0.0):
    if master not in sizes:
        fail(f"no size for master {master}")
    width, height = sizes[master]
    top.shapes(layers[layer]).insert(db.DBox(x - grow, y - grow, x + width + grow, y + height + grow))


counts = {"spare": 0, "used": 0}
for name, (master, x, y) in final.items():
    kind = kinds.get(master, "")
    if kind.startswith("BLOCK"):
        draw("macro", master, x, y)
    elif "SPACER" in kind or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    elif name in used:
        counts["used"] += 1
    elif name.startswith("spare_"):
        draw("spare", master, x, y, 0.4)
        counts["spare"] += 1
    else:
        draw("cell", master, x, y)
# Used spares last and enlarged, so that they show over their clusters
for name in sorted(used):
    master, x, y = final[name]
    draw("used", master, x, y, 1.2)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (name, fill, frame) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 4.0
box = db.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)
height = round(arguments.width * box.height() / box.width())
shapes = arguments.png + ".shapes.png"
view.save_image_with_options(shapes, arguments.width, height, 0, 2, 0, box, False)
caption = f"red: {counts['used']} spares used by the ECO; green: {counts['spare']} spares and tie cells left; grey: macros"
result = subprocess.run([arguments.convert, shapes, "-gravity", "south", "-splice", "0x28", "-font", "DejaVu-Sans",
                         "-pointsize", "16", "-annotate", "+0+4", caption, "-colors", "32", "-strip", arguments.png],
                        capture_output=True, text=True)
if result.returncode:
    fail(result.stderr.strip())
print(f"Spare picture: {counts['used']} used and {counts['spare']} left drawn in {arguments.png}")
