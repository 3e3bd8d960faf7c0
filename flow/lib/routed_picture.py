# Picture of the routed layout from its GDS: klayout -zz -r routed_picture.py -rd gds=FILE -rd layers=LYP -rd image=PNG
# Only the signal layers M2 to M7 are shown, since the M8 and M9 straps cover everything below them.
import pya

signal_layers = {20, 30, 40, 50, 60, 70}

view = pya.LayoutView()
view.load_layout(gds, layers, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    properties.visible = properties.source_layer in signal_layers and properties.source_datatype == 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.zoom_fit()
view.save_image(image, 1600, 420)
print(f"wrote {image}")
