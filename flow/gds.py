"""klayout -zz -r flow/gds.py -rd def=DEF -rd gds_out=GDS -rd lefs=A,B -rd gds_in=C,D -rd tech=LYT -rd map=MAP"""

import sys

import pya

arguments = globals()
lef_files = [name for name in arguments["lefs"].split(",") if name]
gds_files = [name for name in arguments["gds_in"].split(",") if name]

technology = pya.Technology()
technology.load(arguments["tech"])
options = technology.load_layout_options
options.lefdef_config.map_file = arguments["map"]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(arguments["def"], options)
top = layout.top_cell()

# the cells' abstracts give way to their layouts; vias that the DEF made stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files:
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top.name]
if empty:
    print(f"gds: {len(empty)} cells without a layout, such as {empty[0]}")
    sys.exit(1)
result.write(arguments["gds_out"])
print(f"gds: wrote {arguments['gds_out']}")
