"""Picture of a placed layout."""

import os
import re

import pya

# Read the DEF with the technology and cell views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["LEF_FILES"].split()
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["INPUT"], options)
top = layout.top_cell()

# Read each cell's size, since the DEF reader leaves the cells empty
sizes = {}
for path in config.lef_files:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", lef.read(), re.M | re.S):
            sizes[name] = pya.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))

# Kinds of cell, by master name, with their colours
kinds = [
    ("macro", r"^fakeram", 0x9a9a9a),
    ("scan flop", r"^(SDF|DFF)", 0x2f6fd0),
    ("clock gate", r"^ICG", 0xe0a000),
    ("buffer", r"^(BUF|HB)", 0x30a040),
    ("tap", r"^TAPCELL", 0xc8c8c8),
    ("logic", r".", 0xd04a3a),
]

# Redraw each cell as a filled box in a layout of its own, coloured by kind
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number, 0) for number, (name, pattern, colour) in enumerate(kinds, 1)}
counts = {name: 0 for name, pattern, colour in kinds}
for inst in top.each_inst():
    if inst.cell.name.startswith("VIA"):
        continue
    for name, pattern, colour in kinds:
        if re.match(pattern, inst.cell.name):
            canvas.shapes(layers[name]).insert(sizes[inst.cell.name].transformed(inst.trans))
            counts[name] += 1
            break
print("image: " + ", ".join(f"{count} {name}" for name, count in counts.items()))

# Copy the outline, the M5 straps and the pins
outline = picture.layer(50, 0)
canvas.shapes(outline).insert(top.bbox())
straps = picture.layer(51, 0)
pins = picture.layer(52, 0)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name == "M5":
        canvas.shapes(straps).insert(top.shapes(index))
    elif info.name == "M4.PIN":
        canvas.shapes(pins).insert(top.shapes(index))

# Mark the global router's congested gcells, if its report is given
congestion = picture.layer(53, 0)
if os.environ.get("CONGESTION"):
    with open(os.environ["CONGESTION"]) as report:
        for corners in re.findall(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", report.read()):
            x_min, y_min, x_max, y_max = (round(float(value) / layout.dbu) for value in corners)
            canvas.shapes(congestion).insert(pya.Box(x_min, y_min, x_max, y_max))
    print(f"image: {canvas.shapes(congestion).size()} congested gcells")

# Draw on a white ground
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, pattern, colour) in enumerate(kinds, 1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for source, colour, pattern in (("50/0", 0x000000, 1), ("51/0", 0x7030a0, 0), ("52/0", 0x000000, 0),
                                ("53/0", 0xff00ff, 0)):
    # Pattern 1 draws the outline hollow
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

width = int(os.environ.get("WIDTH", "800"))
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(os.environ["OUTPUT"], width, height)
print(f"image: {os.environ['OUTPUT']} {width} x {height}")
