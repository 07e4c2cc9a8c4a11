import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1:3]

# drawing order, last on top
styles = {
    "die": (0x000000, 1),
    "m7_band": (0xf0c0c0, 0),
    "channel": (0x40a040, 5),
    "cells": (0x3060b0, 0),
    "sram": (0xc07020, 0),
}

picture = db.Layout()
picture.dbu = 0.001
sheet = picture.create_cell("attn_tile")
layers = {name: picture.layer(index, 0) for index, name in enumerate(styles, 1)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        sheet.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.show_layout(picture, False)
view.active_cellview().cell = sheet
view.max_hier()
for name, (colour, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(name) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 600, 600)
