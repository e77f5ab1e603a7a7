"""Layout picture from an outline dump: python flow/lib/image.py BOXES PNG"""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1:3]

# kind: (layer, fill colour, frame colour, dither pattern)
styles = {
    "die": (1, 0xFFFFFF, 0x000000, 1),
    "core": (2, 0xF4F4F4, 0x808080, 0),
    "cell": (3, 0x6699CC, 0x6699CC, 0),
    "flop": (4, 0xCC3333, 0xCC3333, 0),
    "tap": (5, 0x999999, 0x999999, 0),
    "macro": (6, 0xE0C060, 0x806000, 0),
    "macro_pin": (7, 0x009900, 0x009900, 0),
    "pin": (8, 0x000000, 0x000000, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("image")
layers = {kind: layout.layer(style[0], 0) for kind, style in styles.items()}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = map(int, corners)
        if kind == "pin":
            # pins are tiny: draw a 1 um mark
            x0, y0, x1, y1 = x0 - 500, y0 - 500, x1 + 500, y1 + 500
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.add_layout(layout, True) if hasattr(view, "add_layout") else view.show_layout(layout, True)
view.clear_layers()
for kind, (number, fill, frame, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = 1600
box = layout.top_cell().dbbox()
width = max(200, int(height * box.width() / box.height()))
view.save_image(png_path, width, height)
