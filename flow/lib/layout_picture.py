# Layout picture from the boxes that layout_picture.tcl writes: klayout -zz -r layout_picture.py -rd boxes=FILE -rd image=PNG
import pya

colors = {
    "die": 0x404040, "core": 0x808080, "macro": 0x3060c0, "tap": 0x505050,
    "u_control": 0xe0a000, "u_store": 0x00c0c0, "u_merge": 0xd04040, "u_ingress": 0x40a040,
    "u_inserter": 0xa040d0, "u_egress": 0xe07020, "other": 0xc0c0c0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("octans_encap")
layers = {}
for index, kind in enumerate(colors):
    layers[kind] = layout.layer(index + 1, 0, kind)

with open(boxes) as source:
    for line in source:
        kind, x0, y0, x1, y1 = line.split()
        kind = kind if kind in layers else "other"
        shape = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(pya.DPath([shape.p1, pya.DPoint(shape.left, shape.top), shape.p2, pya.DPoint(shape.right, shape.bottom), shape.p1], 0.3))
        else:
            top.shapes(layers[kind]).insert(shape)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
for kind, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kind} {list(colors).index(kind) + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, 1200, 345)
