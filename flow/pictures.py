"""klayout -zz -r flow/pictures.py -rd def=DEF -rd png=PNG [-rd lefs=A,B,...] [-rd width=N]"""

import pya

lefs = [name for name in lefs.split(",") if name]  # noqa: F821 (klayout -rd)
width = int(globals().get("width", "2400"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)  
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(png, width, height)  
