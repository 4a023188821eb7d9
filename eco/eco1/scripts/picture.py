# ==========================================================================
# picture.py
# Picture of the ECO's changes, drawn by KLayout
# ==========================================================================

import pya

# Drawn in this order, so that the changes lie above the released cells.
COLOURS = {
    "cell":    0xd9d9d9,
    "macro":   0x808080,
    "wire":    0x1f77b4,
    "removed": 0x000000,
    "changed": 0xff7f0e,
    "added":   0xd62728,
    "die":     0x000000,
}

# boxes and image are set by klayout's -rd options.
boxes_path = boxes  # noqa: F821
image_path = image  # noqa: F821

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("procyon_tile")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, 1)}

with open(boxes_path) as boxes_file:
    for line in boxes_file:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        box = pya.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(x1, y0), box.p2,
                                                       pya.DPoint(x0, y1), box.p1], 0.4))
        elif kind in ("added", "changed", "removed"):
            # Cells are a micron or two wide, so each change gets a halo
            # that shows at the picture's scale.
            top.shapes(layers[kind]).insert(box.enlarged(0.8, 0.8))
        elif kind == "wire":
            top.shapes(layers[kind]).insert(box.enlarged(0.15, 0.15))
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, colour in COLOURS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(kind) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

die = layout.top_cell().dbbox()
width = 1280
height = int(width * die.height() / die.width())
view.save_image(image_path, width, height)
