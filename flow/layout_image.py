# ===========================================================================
# layout_image.py : PNG of a placed layout with klayout
# ===========================================================================
"""Run as: $PYTHON_EXE flow/layout_image.py BOXES.txt IMAGE.png

BOXES.txt holds one object a line (kind x0 y0 x1 y1, in um), with kinds die,
cell, macro and pin, as written by the placement stage.
"""

import sys

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1], sys.argv[2]

# Kind: layer, frame and fill colour, solid or hollow
styles = {
    "die":   (1, 0x000000, 0x000000, 0),
    "cell":  (2, 0x2f5f8f, 0x7fb0e0, 0),
    "macro": (3, 0x7a3b00, 0xf0a040, 0),
    "pin":   (4, 0xc00000, 0xc00000, 0),
}

layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for kind, (number, _frame, _fill, _dither) in styles.items()}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (round(float(value) / layout.dbu) for value in corners)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 400, y0 - 400, x1 + 400, y1 + 400
        canvas.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, frame, fill, dither) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{number}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 1200)
print(f"layout_image: wrote {image}")
