"""Picture of the routed layout from its GDS: signal layers M2 to M7, one colour each, with the SRAM outlines drawn
from their LEF (the SRAM has no GDS of its own). The supply straps on M8 and M9 are left out, since they would
cover the rest.

    layout_picture.py GDS SRAM_LEF LAYER_PROPERTIES PNG
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, sram_lef, layer_properties, png_file = sys.argv[1:5]

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# SRAM outlines: the LEF's size, placed by each instance's transformation
with open(sram_lef) as lef:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
if not size:
    sys.exit(f"no SIZE in {sram_lef}")
width, height = (float(value) for value in size.groups())
outline = layout.layer(200, 0)
outlines = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        top.shapes(outline).insert(box)
        outlines += 1
if not outlines:
    sys.exit("no SRAM instance in the GDS")

view = lay.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = top
view.load_layer_props(layer_properties)
view.add_missing_layers()
colours = {"M2": 0x2060d0, "M3": 0x20a040, "M4": 0xd03030, "M5": 0xe09020, "M6": 0x9040c0, "M7": 0x109090}
metals = re.compile(r"\b(M[2-7]) drawing\b")
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer == 200:
        node.visible = True
        node.fill_color = 0xc07020
        node.frame_color = 0x804010
        node.dither_pattern = 0
        shown += 1
    elif metals.search(node.name or ""):
        colour = colours[metals.search(node.name).group(1)]
        node.visible = True
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        shown += 1
    else:
        node.visible = False
    iterator.next()
if shown < 7:
    sys.exit(f"only {shown} layers to show")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 1290)
print(f"{png_file}: {outlines} SRAM outlines, {shown} layers")
