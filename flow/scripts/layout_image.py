# Small picture of a stage from its placed boxes, with an optional heat map over it.
# Run as: klayout -zz -r flow/scripts/layout_image.py -rd boxes=CSV -rd out=PNG
#         [-rd heat=CSV] [-rd width=PIXELS]
# Boxes: kind,x0,y0,x1,y1 in um, kind die, cell or macro. Heat: x0,y0,x1,y1,percent.
import csv

import pya

width_px = int(globals().get("width", "600"))
heat_csv = globals().get("heat", "")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("stage")
kinds = {"die": (1, 0x000000, 0), "cell": (2, 0x9090a0, 0), "macro": (3, 0x505050, 0)}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}
with open(boxes) as source:  # noqa: F821 (set by -rd)
    for kind, *values in csv.reader(source):
        x0, y0, x1, y1 = (float(value) for value in values)
        box = pya.DBox(x0, y0, x1, y1)
        if kind == "die":
            box = pya.Region(box.to_itype(layout.dbu)) - pya.Region(box.enlarged(-0.3, -0.3).to_itype(layout.dbu))
        top.shapes(layers[kind]).insert(box)

# Heat map: tiles from 40% up in four bins, drawn hatched
bins = [(40, 0x20a0ff), (60, 0x40c040), (80, 0xe0c020), (100, 0xe02020)]
heat_layers = [layout.layer(10 + index, 0) for index in range(len(bins))]
if heat_csv:
    with open(heat_csv) as source:
        for row in csv.reader(source):
            x0, y0, x1, y1, value = (float(item) for item in row[:5])
            if value < bins[0][0]:
                continue
            index = max(i for i, (start, _) in enumerate(bins) if value >= start)
            top.shapes(heat_layers[index]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, (number, color, pattern) in kinds.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
for index, (_, color) in enumerate(bins):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (10 + index)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 5
    node.width = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
outline = top.dbbox()
height_px = max(1, int(width_px * outline.height() / max(outline.width(), 1e-9)))
view.save_image(out, width_px, height_px)  # noqa: F821 (set by -rd)
print("wrote", out, width_px, "x", height_px)  # noqa: F821
