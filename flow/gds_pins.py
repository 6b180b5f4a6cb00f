"""klayout -zz -r flow/gds_pins.py -rd gds_in=GDS -rd gds_out=GDS

Copies the block's pin shapes (datatype 16) to the drawn metal of their layer (datatype 20), so that a
top's wires that end on a pin meet drawn metal.
"""

import sys

import pya

PIN = 16
DRAWN = 20

arguments = globals()
layout = pya.Layout()
layout.read(arguments["gds_in"])
top = layout.top_cell()

copied = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    pins = pya.Region(top.shapes(index))
    if pins.is_empty():
        continue
    drawn = layout.layer(info.layer, DRAWN)
    bare = (pins - pya.Region(top.shapes(drawn))).count()
    top.shapes(drawn).insert(pins)
    uncovered = pins - pya.Region(top.shapes(drawn))
    if not uncovered.is_empty():
        print(f"gds pins: {uncovered.count()} shapes on {info.layer}/{PIN} not covered on {info.layer}/{DRAWN}")
        sys.exit(1)
    copied[info.layer] = (pins.count(), bare)

if not copied:
    print(f"gds pins: no shape on datatype {PIN} in {top.name}")
    sys.exit(1)
layout.write(arguments["gds_out"])
summary = ", ".join(f"{count} on {layer}/{PIN} ({bare} not drawn before)" for layer, (count, bare) in sorted(copied.items()))
print(f"gds pins: {summary}, copied to datatype {DRAWN} in {arguments['gds_out']}")
