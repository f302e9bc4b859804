"""Floorplan picture of the placed block for the README: SRAMs named by instance, the regions of the plan's
Floorplan section labelled, register cells coloured by unit with a legend, and no wiring.

Reads the dump of flow/placement_dump.tcl (IMAGE_DUMP) and writes IMAGE_PNG, with KLayout:
    klayout -zz -r flow/floorplan_image.py
"""
import os

import pya

units = [
    ("u_ingress", 0xff7f0e, "ingress"), ("u_arbiter", 0x9467bd, "arbiter"),
    ("u_txn_table", 0xd62728, "transaction table"), ("u_lookup", 0x1f77b4, "lookup"),
    ("u_update", 0x2ca02c, "state update"), ("u_egress", 0x8c564b, "egress"),
    ("u_regs", 0xe377c2, "registers"), ("u_ring_west", 0x17becf, "ring stages"),
]
colour_of = {name: colour for name, colour, _ in units}
colour_of["u_ring_east"] = colour_of["u_ring_west"]
styles = {"die": 0x000000, "sram": 0xb0c4de, "other": 0xdcdcdc, "pin": 0x000000, "text": 0x000000, "region": 0x505050}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}


def shapes(group):
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    return top.shapes(layers[group])


generator = pya.TextGenerator.default_generator()


def text(string, x, y, height, centre=True):
    region = generator.text(string, layout.dbu, height / 0.7)
    box = region.bbox()
    dx = x / layout.dbu - (box.center().x if centre else box.left)
    dy = y / layout.dbu - box.center().y
    shapes("text").insert(region.moved(int(dx), int(dy)))


width = height = 0.0
macros = []
with open(os.environ["IMAGE_DUMP"]) as dump:
    for line in dump:
        fields = line.split()
        if fields[0] == "die":
            width, height = float(fields[1]), float(fields[2])
            continue
        box = pya.DBox(*map(float, fields[1:5]))
        if fields[0] == "sram":
            macros.append((box, fields[5] if len(fields) > 5 else ""))
            shapes("sram").insert(box)
        elif fields[0] == "pin":
            shapes("pin").insert(box)
        else:
            shapes(fields[0] if fields[0] in colour_of else "other").insert(box)
if not width or len(macros) != 8:
    raise SystemExit("floorplan_image: the dump has no die line or not eight SRAMs (%d)" % len(macros))
shapes("die").insert(pya.DPath([pya.DPoint(0, 0), pya.DPoint(width, 0), pya.DPoint(width, height),
                                pya.DPoint(0, height), pya.DPoint(0, 0)], 0.4))

# each SRAM by its instance, bank and SRAM number (u_lookup<b>/u_sram<m>/u_macro)
for box, name in macros:
    parts = name.replace(".", "/").split("/")
    label = "%s/%s" % (parts[0], parts[1]) if len(parts) > 1 else name
    region = generator.text(label, layout.dbu, 3.0 / 0.7)
    region = region.transformed(pya.ICplxTrans(1.0, 90, False, 0, 0))
    centre = box.center()
    moved = region.moved(int(centre.x / layout.dbu - region.bbox().center().x),
                         int(centre.y / layout.dbu - region.bbox().center().y))
    shapes("text").insert(moved)

# the regions of the plan's Floorplan section, outlined thinly, with their names
regions = [
    ("west ring column", pya.DBox(0, 0, 15, height)), ("east ring column", pya.DBox(265, 0, width, height)),
    ("bank 0", pya.DBox(15, 0, 118, 84)), ("bank 1", pya.DBox(162, 0, 265, 84)),
    ("centre column", pya.DBox(118, 0, 162, 84)), ("north band", pya.DBox(15, 84, 265, height)),
]
for name, box in regions:
    shapes("region").insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                       pya.DPoint(box.left, box.top), box.p1], 0.3))
text("north band", 140, 136.5, 4)
text("bank 0", 66.5, -5, 4)
text("bank 1", 213.5, -5, 4)
text("centre column", 140, -5, 4)
for x in (40.7, 92.2, 187.5, 239.0):
    text("way", x, 45, 2.6)
    text("channel", x, 41, 2.6)
for x, label in ((7.5, "ring in"), (272.5, "ring out")):
    text(label, x, -5, 4)

# legend to the east of the die
x0, y = width + 12, height - 6
text("registers by unit", x0, y, 4, centre=False)
for name, colour, label in units:
    y -= 8
    shapes(name).insert(pya.DBox(x0, y - 2.5, x0 + 5, y + 2.5))
    text(label, x0 + 8, y, 4, centre=False)
y -= 8
shapes("other").insert(pya.DBox(x0, y - 2.5, x0 + 5, y + 2.5))
text("other cells", x0 + 8, y, 4, centre=False)
y -= 8
shapes("sram").insert(pya.DBox(x0, y - 2.5, x0 + 5, y + 2.5))
text("SRAM 256x128", x0 + 8, y, 4, centre=False)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
order = ["other", "sram"] + [name for name, _, _ in units] + ["u_ring_east", "pin", "region", "die", "text"]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = view.cellview(index).layout().get_info(properties.layer_index()).name
    colour = colour_of.get(name, styles.get(name, 0x000000))
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    if name in ("region",):
        properties.fill_color = 0x909090
        properties.frame_color = 0x909090
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_box(pya.DBox(-14, -10, width + 92, height + 4))
view.save_image(os.environ["IMAGE_PNG"], 1400, 560)
