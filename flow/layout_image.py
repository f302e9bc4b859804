import os

import pya

# routed layout from the GDS: the signal layers M2 to M7 and the M9 straps in outline
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["IMAGE_GDS"], True)
view.max_hier()

# layer numbers of the kit: M2 to M7 (20 to 70), and M8 and M9 (80, 90) for the supply straps
shown = {20: 0x1f77b4, 30: 0x2ca02c, 40: 0xd62728, 50: 0x9467bd, 60: 0xff7f0e, 70: 0x8c564b, 90: 0x808080}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    properties.visible = number in shown
    if number in shown:
        properties.fill_color = shown[number]
        properties.frame_color = shown[number]
        properties.dither_pattern = 1 if number == 90 else 0
        properties.transparent = True
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1120, 600)
