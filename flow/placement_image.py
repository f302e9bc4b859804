import os

import pya

colours = {
    "sram": 0x808080, "u_lookup": 0x1f77b4, "u_update": 0x2ca02c, "u_txn_table": 0xd62728,
    "u_arbiter": 0x9467bd, "u_ingress": 0xff7f0e, "u_egress": 0x8c564b, "u_regs": 0xe377c2,
    "u_ring_west": 0x17becf, "u_ring_east": 0x17becf, "pin": 0x000000, "other": 0xc8c8c8,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
with open(os.environ["IMAGE_DUMP"]) as dump:
    for line in dump:
        fields = line.split()
        if fields[0] == "die":
            width, height = float(fields[1]), float(fields[2])
            outline = layout.layer(len(colours) + 1, 0, "die")
            top.shapes(outline).insert(pya.DBox(0, 0, width, height))
            continue
        group = fields[0] if fields[0] in colours else "other"
        if group not in layers:
            layers[group] = layout.layer(list(colours).index(group) + 1, 0, group)
        top.shapes(layers[group]).insert(pya.DBox(*map(float, fields[1:5])))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = view.cellview(index).layout().get_info(properties.layer_index()).name
    colour = colours.get(name, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if name not in ("sram", "die") else 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1400, 720)
