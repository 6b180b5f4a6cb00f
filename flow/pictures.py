"""klayout -zz -r flow/pictures.py -rd def=DEF -rd png=PNG -rd lefs=A,B,... [-rd layers=15/0,12/0] [-rd width=N]

Layers by number/datatype as KLayout reads LEF and DEF: 15/0 outlines of cells and macros, 16/0
placement blockages, 6/0 to 14/0 met1 to met5 wires, with 2 as datatype for pins.
"""

import pya

arguments = globals()
lefs = [name for name in arguments["lefs"].split(",") if name]
shown = {tuple(int(v) for v in item.split("/")) for item in arguments.get("layers", "15/0,16/0,12/0,14/0,8/2,10/2").split(",")}
colors = {15: 0x404040, 16: 0xE0A000, 6: 0x3060FF, 8: 0xE04040, 10: 0x20A020, 12: 0x9040C0, 14: 0xA0A0A0}
width = int(arguments.get("width", "2400"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(arguments["def"], options, True)
view.max_hier()
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    if key[0] in colors:
        properties.fill_color = properties.frame_color = colors[key[0]]
        properties.dither_pattern = 1 if key[0] == 15 else 5
    view.set_layer_properties(layers, properties)
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(arguments["png"], width, max(200, int(width * box.height() / box.width())))
