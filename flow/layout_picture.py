"""Picture of the routed layout from its GDS: signal layers M2 to M7, one colour each, with the SRAM outlines drawn
from their LEF (the SRAM has no GDS of its own). The supply straps on M8 and M9 are left out, since they would
cover the rest. With the spare cells' record, each spare cluster is marked by a black box grown by 1.5 um, so that
it shows at this scale.

    layout_picture.py GDS SRAM_LEF LAYER_PROPERTIES PNG [SPARE_RECORD]
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, sram_lef, layer_properties, png_file = sys.argv[1:5]
spare_record = sys.argv[5] if len(sys.argv) > 5 else None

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

# spare clusters
marker = layout.layer(201, 0)
clusters = 0
if spare_record:
    with open(spare_record) as record:
        for line in record:
            fields = line.split()
            if fields and fields[0] == "cluster":
                if len(fields) != 8 or fields[3] != "box":
                    sys.exit(f"unexpected line in {spare_record}: {line.strip()}")
                left, bottom, right, top_edge = (float(value) for value in fields[4:8])
                top.shapes(marker).insert(db.DBox(left - 1.5, bottom - 1.5, right + 1.5, top_edge + 1.5))
                clusters += 1
    if not clusters:
        sys.exit(f"no cluster in {spare_record}")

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
    if node.source_layer == 201:
        node.visible = True
        node.fill_color = 0x000000
        node.frame_color = 0x000000
        node.dither_pattern = 0
        node.width = 2
        shown += 1
    elif node.source_layer == 200:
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
if shown < 7 + (1 if clusters else 0):
    sys.exit(f"only {shown} layers to show")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 1290)
print(f"{png_file}: {outlines} SRAM outlines, {clusters} spare clusters, {shown} layers")
