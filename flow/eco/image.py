# Picture of the ECO: the final ECO top's cells, with the cells that the ECO
# added in red and the released cells that it removed in blue
#
# Run with klayout -zz -r flow/eco/image.py, with START (the released top's
# final DEF), FINAL (the ECO's final DEF), LEF_FILES, OUTPUT and WIDTH.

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


sizes = read_sizes(os.environ["LEF_FILES"].split())
die, start = read_components(os.environ["START"])
_, final = read_components(os.environ["FINAL"])
added = {name for name in set(final) - set(start) if not final[name][0].startswith("FILLER")}
removed = {name for name in set(start) - set(final) if not start[name][0].startswith("FILLER")}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
kinds = {
    "die": (layout.layer(1, 0), 0x202020),
    "block": (layout.layer(2, 0), 0x505050),
    "cell": (layout.layer(3, 0), 0x707070),
    "removed": (layout.layer(4, 0), 0x3070ff),
    "added": (layout.layer(5, 0), 0xff3030),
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

shapes_file = os.environ["OUTPUT"] + ".gds"
layout.write(shapes_file)
view = pya.LayoutView()
view.load_layout(shapes_file, False)
view.max_hier()
view.clear_layers()
for kind in ("die", "block", "cell", "removed", "added"):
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
view.zoom_fit()
width = int(os.environ.get("WIDTH", "1600"))
height = max(100, int(width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(os.environ["OUTPUT"], width, height)
os.remove(shapes_file)
print(f"eco image: {len(added)} cells added, {len(removed)} removed, written to {os.environ['OUTPUT']}")
