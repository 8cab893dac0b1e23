# Picture of the ECO: the final ECO top's cells, with the cells that the ECO
# added or used in red, the released cells that it removed in blue, and the
# wires of its nets in yellow
#
# Run with klayout -zz -r flow/eco/image.py, with START (the released top's
# final DEF), FINAL (the ECO's final DEF), LEF_FILES, OUTPUT and WIDTH; USED
# (spare cells used, one a line) and NETS (the nets routed again) draw a
# metal-only ECO, zoomed to its cells and wires.

import os
import re

import pya

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    cells = {}
    units = 1000
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            match = PLACED.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x) / units, int(y) / units, orient)
    if not cells or die is None:
        raise SystemExit(f"eco image: no components or die area in {path}")
    return die, cells


def read_wires(path, names):
    wires = []
    units = 1000
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in re.findall(r"^\s*- .*?;\s*$", section, re.M | re.S):
        if entry.split()[1] not in names:
            continue
        for statement in re.split(r"\bROUTED\b|\bNEW\b", entry)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                if x == "*" and points:
                    x = points[-1][0] * units
                if y == "*" and points:
                    y = points[-1][1] * units
                points.append((float(x) / units, float(y) / units))
            for first, second in zip(points, points[1:]):
                wires.append((first, second))
    return wires


sizes = read_sizes(os.environ["LEF_FILES"].split())
die, start = read_components(os.environ["START"])
_, final = read_components(os.environ["FINAL"])
added = {name for name in set(final) - set(start) if not final[name][0].startswith("FILLER")}
removed = {name for name in set(start) - set(final) if not start[name][0].startswith("FILLER")}
if os.environ.get("USED"):
    added |= {line.strip() for line in open(os.environ["USED"]) if line.strip()}
wires = read_wires(os.environ["FINAL"], {line.strip() for line in open(os.environ["NETS"])}) \
    if os.environ.get("NETS") else []

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
kinds = {
    "die": (layout.layer(1, 0), 0x202020),
    "block": (layout.layer(2, 0), 0x505050),
    "cell": (layout.layer(3, 0), 0x707070),
    "removed": (layout.layer(4, 0), 0x3070ff),
    "added": (layout.layer(5, 0), 0xff3030),
    "wire": (layout.layer(6, 0), 0xffd020),
}


def put(kind, x, y, width, height):
    top.shapes(kinds[kind][0]).insert(pya.DBox(x, y, x + width, y + height))


put("die", die[0], die[1], die[2] - die[0], die[3] - die[1])
for name, (master, x, y, orient) in final.items():
    if master.startswith("FILLER") or master.startswith("TAPCELL"):
        continue
    width, height = sizes.get(master, (0.5, 0.27))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if name in added:
        continue
    put("block" if width > 20 else "cell", x, y, width, height)
# Removed and added cells last, enlarged so that they show at die scale
for name in removed:
    master, x, y, orient = start[name]
    put("removed", x - 0.3, y - 0.3, 0.9, 0.9)
for name in added:
    master, x, y, orient = final[name]
    put("added", x - 0.3, y - 0.3, 0.9, 0.9)
for (x1, y1), (x2, y2) in wires:
    put("wire", min(x1, x2) - 0.1, min(y1, y2) - 0.1, abs(x2 - x1) + 0.2, abs(y2 - y1) + 0.2)

shapes_file = os.environ["OUTPUT"] + ".gds"
layout.write(shapes_file)
view = pya.LayoutView()
view.load_layout(shapes_file, False)
view.max_hier()
view.clear_layers()
for kind in ("die", "block", "cell", "removed", "wire", "added"):
    layer, colour = kinds[kind]
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Zoom to a metal-only ECO's cells and wires
frame = die
if wires:
    xs = [x for wire in wires for x, _ in wire] + [final[name][1] for name in added]
    ys = [y for wire in wires for _, y in wire] + [final[name][2] for name in added]
    frame = (min(xs) - 10, max(die[1], min(ys) - 10), max(xs) + 10, min(die[3], max(ys) + 10))
    view.zoom_box(pya.DBox(*frame))
else:
    view.zoom_fit()
width = int(os.environ.get("WIDTH", "1600"))
height = max(100, int(width * (frame[3] - frame[1]) / (frame[2] - frame[0])))
view.save_image(os.environ["OUTPUT"], width, height)
os.remove(shapes_file)
print(f"eco image: {len(added)} cells added or used, {len(removed)} removed, {len(wires)} wire pieces, "
      f"written to {os.environ['OUTPUT']}")
