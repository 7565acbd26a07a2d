import pya

# klayout -zz -r layout_picture.py -rd boxes=X.txt -rd out=X.png -rd width=1200
image_width = int(width) if "width" in globals() else 1200
styles = {
    "die": ("#000000", 1),
    "blockage": ("#808080", 5),
    "block": ("#7f9fbf", 0),
    "tap": ("#d0d0d0", 0),
    "cell": ("#c0392b", 0),
}

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("PLACED")
layers = {}
for number, kind in enumerate(styles):
    layers[kind] = layout.layer(pya.LayerInfo(number + 1, 0, kind))

with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        box = pya.DBox(*[float(value) for value in corners])
        top.shapes(layers[kind]).insert(box)

# VIEW
# Layers listed first are drawn on top, so the cells stay visible over the blocks.
view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("PLACED").cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier_levels = 1
for kind in ["die", "cell", "tap", "blockage", "block"]:
    color, dither = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (list(styles).index(kind) + 1, index + 1)
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

bounds = top.dbbox()
image_height = max(200, int(image_width * bounds.height() / bounds.width()))
view.save_image_with_options(out, image_width, image_height, 0, 1, 0, bounds, False)
print("wrote %s (%d x %d)" % (out, image_width, image_height))
