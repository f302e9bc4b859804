import os

import pya

# routed layout from the GDS: macros, cells and the signal layers M2 to M7 at low opacity
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["IMAGE_GDS"], True)
view.max_hier()

# layer numbers of the kit: M2 to M7 (20 to 70) and the cell and macro boundary (100)
shown = {20: 0x1f77b4, 30: 0x2ca02c, 40: 0xd62728, 50: 0x9467bd, 60: 0xff7f0e, 70: 0x8c564b, 100: 0x404040}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    properties.visible = number in shown
    if number in shown:
        properties.fill_color = shown[number]
        properties.frame_color = shown[number]
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1120, 600)
