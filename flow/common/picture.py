# Picture of a routed level from its final DEF, the top's with each partition's final DEF inside

import os
import sys

import pya

level = os.environ["PICTURE_LEVEL"]
def_file = os.environ["PICTURE_DEF"]
lef_files = os.environ["PICTURE_LEFS"].split()
out_file = os.environ["PICTURE_OUT"]
width = int(os.environ["PICTURE_WIDTH"])
partition_defs = dict(item.split("=", 1) for item in os.environ.get("PICTURE_PARTITIONS", "").split())

MEMORIES = ("fakeram", "fakeregfile")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP", "VIA", "via")

# Wires, the supply mesh, fill and taps are left out, so that cells and memories show at this scale.
# name, fill, frame, solid fill, line width
STYLES = [
    ("cells", 0x9db4cf, 0x9db4cf, True, 0),
    ("memories", 0xe69f00, 0x8c5a00, True, 1),
    ("partitions", 0xffffff, 0x1b1b1b, False, 2),
    ("die", 0xffffff, 0x6b6b6b, False, 1),
    ("pins", 0xc0143c, 0xc0143c, True, 0),
    ("text", 0x1b1b1b, 0x1b1b1b, True, 0),
]
LEGEND = [
    ("cells", "standard cells"),
    ("memories", "memory macros"),
    ("partitions", "partition outlines"),
    ("pins", "pins"),
]


def read_def(path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_pins = True
    for name in ("routing", "special_routing", "via_geometry", "obstructions", "blockages", "regions",
                 "placement_blockages", "labels", "pin_names", "fills"):
        setattr(config, "produce_" + name, False)
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def collect(path):
    """Die box, boxes of each kind and the pins' centres of one DEF, in microns."""
    if not os.path.isfile(path):
        sys.exit(f"picture {level}: FAIL, missing {path}")
    layout = read_def(path)
    top = layout.top_cell()
    outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
    if outline is None:
        sys.exit(f"picture {level}: FAIL, no outlines read from {path}")
    found = {"cells": [], "memories": [], "partitions": [], "pins": []}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(PHYSICAL):
            continue
        box = instance.dbbox(outline)
        if name in partition_defs:
            found["partitions"].append((name, instance.dcplx_trans, box))
        elif name.startswith(MEMORIES):
            found["memories"].append(box)
        else:
            found["cells"].append(box)
    die = top.dbbox_per_layer(outline)
    # The supply pins run across the level as stripes and are left out.
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                box = shape.dbbox()
                if max(box.width(), box.height()) < 2.0:
                    found["pins"].append(box.center())
    return die, found


die, found = collect(def_file)
if not found["cells"] or not found["pins"]:
    sys.exit(f"picture {level}: FAIL, {def_file} gave {len(found['cells'])} cells and {len(found['pins'])} pins")

# picture layout
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell(level)
layers = {name: picture.layer(index + 1, 0) for index, (name, *_rest) in enumerate(STYLES)}


def draw(kind, box, trans=None):
    canvas.shapes(layers[kind]).insert(box if trans is None else box.transformed(trans))


for box in found["cells"]:
    draw("cells", box)
for box in found["memories"]:
    draw("memories", box)

# Each partition's cells and memories are drawn inside its outline, placed
# as the top places it.
counts = {"cells": len(found["cells"]), "memories": len(found["memories"])}
partitions = {}
for name, trans, box in found["partitions"]:
    if name not in partitions:
        partitions[name] = collect(partition_defs[name])[1]
    inner = partitions[name]
    for kind in ("cells", "memories"):
        for inner_box in inner[kind]:
            draw(kind, inner_box, trans)
        counts[kind] += len(inner[kind])
    draw("partitions", box)
if partition_defs and not found["partitions"]:
    sys.exit(f"picture {level}: FAIL, no partition of {' '.join(partition_defs)} placed in {def_file}")
if not partition_defs:
    draw("partitions", die)
draw("die", die)

# Pins are far below a pixel, so each gets a marker four pixels wide.
scale = die.width() / width
marker = 4 * scale
for centre in found["pins"]:
    draw("pins", pya.DBox(centre.x - marker / 2, centre.y - marker / 2, centre.x + marker / 2, centre.y + marker / 2))

# legend below the die
row = 18 * scale
swatch = 10 * scale
top_edge = die.bottom - 14 * scale
for index, (kind, label) in enumerate(LEGEND):
    column = die.left + (index % 2) * die.width() / 2
    y = top_edge - (index // 2) * row
    draw(kind, pya.DBox(column, y - swatch, column + swatch, y))
    canvas.shapes(layers["text"]).insert(pya.DText(label, pya.DTrans(column + 1.6 * swatch, y - swatch)))

# title and scale bar above the die
title_y = die.top + 8 * scale
title = f"{level}, {die.width():g} x {die.height():g} um"
canvas.shapes(layers["text"]).insert(pya.DText(title, pya.DTrans(die.left, title_y)))
bar = max(length for length in (10, 20, 25, 50, 100, 200, 500) if length <= die.width() / 4)
bar_left = die.right - bar
draw("text", pya.DBox(bar_left, title_y + 2 * scale, die.right, title_y + 4 * scale))
for x in (bar_left, die.right - scale):
    draw("text", pya.DBox(x, title_y, x + scale, title_y + 6 * scale))
canvas.shapes(layers["text"]).insert(pya.DText(f"{bar} um", pya.DTrans(bar_left - 48 * scale, title_y)))
frame = pya.DBox(die.left - 8 * scale, top_edge - (len(LEGEND) + 1) // 2 * row - 6 * scale,
                 die.right + 8 * scale, title_y + 18 * scale)

# drawing
view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("apply-text-trans", "false"), ("text-color", "#1b1b1b"), ("text-font", "0"),
                   ("default-text-size", "0"), ("bitmap-oversampling", "1")):
    view.set_config(key, value)
view.show_layout(picture, False)
view.clear_layers()
for index, (name, fill, frame_color, solid, line) in enumerate(STYLES):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.dither_pattern = 0 if solid else 1
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(out_file, width, height, 0, 1, 0, frame, False)
print(f"picture {level}: {out_file}, {width} x {height} px, {counts['cells']} cells, {counts['memories']} memories, "
      f"{len(found['partitions'])} partitions, {len(found['pins'])} pins")
