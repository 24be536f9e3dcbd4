import sys

import klayout.lay as lay

# routing layers M2 to M7 and the outline, without labels
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (235, 0), (100, 0)}

gds, image = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.load_layout(gds, True)
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(image, 480, 840)
