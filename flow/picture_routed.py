import os
import re
import sys

import pya

source = globals().get("gds", "")
image = globals().get("png", "")
if not source or not image:
    print("usage: klayout -zz -r picture_routed.py -rd gds=IN.gds -rd png=OUT.png", file=sys.stderr)
    sys.exit(1)
if not os.path.isfile(source):
    print(f"picture_routed: no GDS at {source}", file=sys.stderr)
    sys.exit(1)

view = pya.LayoutView()
view.load_layout(source, False)
layout = view.cellview(0).layout()
if not layout.top_cells():
    print(f"picture_routed: {source} holds no cell", file=sys.stderr)
    sys.exit(1)

# Library cells that the block does not use are top cells too, so the largest top cell is taken as the block.
top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())
view.cellview(0).cell = top

# OUTLINES
# The die and the macros are drawn from boxes on two spare layers of the top cell, because the boundary layer of
# every standard cell would fill the picture.
die_layer = layout.layer(1000, 0)
macro_layer = layout.layer(1001, 0)
boundary = layout.find_layer(235, 4)
die = top.bbox(boundary) if boundary is not None else pya.Box()
if die.empty():
    die = top.bbox()
top.shapes(die_layer).insert(die)

# The SRAMs are the block's only macros. The pattern leaves out their own sub-cells (such as ..._bank) when the
# GDS is an SRAM alone.
macro_name = re.compile(r"^sky130_sram_\w+_\d+x\d+_\d+(\$\d+)?$")
macros = 0
for instance in top.each_inst():
    if macro_name.match(instance.cell.name):
        top.shapes(macro_layer).insert(instance.bbox())
        macros += 1

# LAYERS
# Listed bottom first: KLayout paints each entry over the ones before it.
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
styles = [
    ("68/20", 0x3060d0, 0, 1),
    ("69/20", 0x20a040, 0, 1),
    ("70/20", 0xe08010, 0, 1),
    ("71/20", 0x9030c0, 5, 1),
    ("72/20", 0xd02020, 9, 1),
    ("1001/0", 0x202020, 1, 2),
    ("1000/0", 0x000000, 1, 3),
]
for layer, colour, dither, line_width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# IMAGE
margin = 0.01 * max(die.width(), die.height()) * layout.dbu
target = die.to_dtype(layout.dbu).enlarged(margin, margin)
height = 1000
width = max(1, round(height * target.width() / target.height()))
if os.path.exists(image):
    os.remove(image)
view.save_image_with_options(image, width, height, 0, 2, 0, target, False)
if not os.path.isfile(image) or os.path.getsize(image) == 0:
    print(f"picture_routed: no image written to {image}", file=sys.stderr)
    sys.exit(1)
die_size = f"{die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um"
print(f"picture_routed: {image}, {width} x {height} pixels, die {die_size}, {macros} macros")
