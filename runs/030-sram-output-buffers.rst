030 SRAM outputs, regions and the closing repair
================================================

Runs 027 to 029 missed setup at ss on SRAM reads into the bank and alert
registers (-5.176 ns on the flow's timer, -3.830 ns at sign-off). The
worst path of run 028's layout shows the cause: bank 0's ``dout0[13]``
drives 0.575 pF with no buffer (3.99 ns), and the buffers after it stand at
x = 1,968 to 2,759 um, beside and across the lane zone, while the macro
stands at x = 530 to 1,213 um and the register at 1,231 um; the net runs
over 5 mm. The placement stage had put a buffer 60 um from that pin. The
routing stage's repair, on global-route wires, then buffered the pin's net
again, and each new buffer went to x = 1,976 um, the edge of the open strip
beside the lane zone. A buffer on the net of a macro in no placement group
belongs to no region, and the only rows of no region are those strips.

Trials
------

All from commit 7235fcb's netlist, four threads each; timing is the flow's
own, at ss for setup and ff for hold. The closing repair (the new closing
stage, on extracted parasitics) ran where a figure stands in its column.

===== ============================================== =========== ============ ========== =======
trial change                                         routed WNS  closed WNS   closed TNS closed
                                                     (ns)        (ns)         (ns)       hold
===== ============================================== =========== ============ ========== =======
f1    north row R0, south banks MX (port 0 to the    -3.624      -            -          -
      spine)
g0    every macro in the region that holds it        -0.373      -0.259       -14.0      +0.075
g1    g0 with f1's orientations                      -3.749      -            -          -
g2    g0, FIFO macros in the output queue's region,  -3.246      -            -          -
      a buffer chain from the clock port, a slew
      aim at the register clock pins
h1    g0 with the FIFO macros in the output queue's  -2.376      -0.139       -0.43      +0.037
      region
h2    g0 with the clock port's buffer chain          -2.763      -1.788       -156.7     -0.031
h3    g0 with a slew aim of 0.25 ns at the clock     -0.373      -0.258       -14.0      +0.075
      pins
h4    g0 with the diode's gate area taken out of     -0.373      -0.261       -2.39      +0.038
      the router's cell LEF
===== ============================================== =========== ============ ========== =======

f1 turned the rows so that port 0's pins face the spine, which halves what
the north bands carry (cut 113% to 48% at the west boundary, 135% to 87% at
the east) but moves the fill half-beats into the east spine (cut 117% to
130%); its reads still ran through buffers at the lane zone's edge, so the
orientation was not the cause. With the macros in regions (g0), the same
repair, tried alone on g0's tree, put the buffer of bank 2's ``dout0[17]``
at (369, 481) um, beside its pin, against (1,976, 539) um before, and the
drivers still over their capacitance limit fell from 84 to 24. Every SRAM
read then meets timing at the routing stage; the worst paths left are the
prefetcher's group adder, the directory's compare select, the fill inputs
and the lane zone's reset recovery, each within 0.26 ns after the closing
repair. g1 and g2 show that
the orientation and the port chain each cost more than they gave.

The FIFO macros' read ports face the output queue's region in the band
under them, so they join that region (h1): the FIFO reads' capacitance
misses went, and the closing repair reached -0.139 ns, TNS -0.43 ns, with
every other check of the routed-layout gate passing.

The clock port's chain (h2) moved hold at the fill inputs, whose repair then
put 1.7 ns of delay cells on the fill response path; it was not kept, and
the clock port's net stays open. The slew aim (h3) changed nothing: the tree
builder already aims at 162.8 ps at the register clock pins; run 029's slow
leaf lies where the band's rows lack room.

Antennas
--------

The kit's LEF gives the diode cell's pin a gate area of 0.4347 um2 besides
its diffusion area. The router's check counts that gate area under the wire
(net1183: met4 side-area ratio 1,050.58 against 3,410.04), and sign-off
counts the diode by its diffusion alone (4,222.00 against 3,410.04, a
factor of 4.02, which is (0.144 + 0.4347) / 0.144 for that net's one gate).
OpenROAD's check on run 029's final DEF, with the kit's LEFs, finds no
violation; with the diode's gate area taken out of a copy of the cells' LEF
it finds sign-off's 31 nets. The flow now gives the router that copy (h4),
whose layout has no violation on that count (0 nets, against 22 on h1's
without it). The copy is written at run time beside the SRAM views and is
not committed.

Kept
----

The macros in regions (g0), the FIFO macros in the output queue's region
(h1), the diode's gate area out of the router's LEF (h4), a site of room
beside each tie cell (for run 029's npc.2 markers, not tried here) and the
closing stage. Not kept: the orientation (f1, g1), the port chain (h2) and
the slew aim (h3). Run 031 is the sign-off of that flow.

Not run
-------

The floorplan gate's global route on the trials (their placement differs
from run 028's only by the regions' buffers), sign-off on any trial, and
placer seeds other than the flow's.
