003 Synthesis margin and placement density
==========================================

The netlist was synthesized again with 1.0 ns of setup margin over the
constraints' 0.28 ns, which gave 95,738 cells (6% more) and 1.017 mm2 of cell
area, and the flow then placed it in the same floorplan with different
placement settings. Each row is one placement and one global route of that
netlist; the global route here holds back 20% of every layer.

Results
-------

============================================ ========= ============ =========== =========
placement                                    placed    global-route wire (m)    overflow
                                             WNS (ns)  WNS (ns)                 (edges)
============================================ ========= ============ =========== =========
0.62, routability mode (held back 50/30/20%) +0.494    -1.600       12.65       231,165
0.62, wire length only (held back 50/30/20%) +0.390                 12.17       211,403
0.70, no routability mode                    +0.607                 11.33        89,176
0.80, no routability mode                    +0.585                 10.55        63,581
0.90, no routability mode                    +0.721                 10.65        99,194
0.70, lanes held to the lane zone            +0.267                 14.63       350,006
0.80, bands of 25 um in place of 40          +0.235                 10.14        47,920
============================================ ========= ============ =========== =========

The margin closed the placed timing (the gate is -0.46 ns). The routability
mode of the placer raised its target density to 0.99 in the crowded places
and packed them; without it, and at 0.8, the post fetch units gather round
the lane zone and the global route needs a fifth less wire. Above 0.8 the
local crowding wins again. Holding the lanes to the lane zone by a region
made it worse: the zone was then 77% full and every unit that serves the
lanes was pushed out along the spine.

Thinner bands give the spine 30 um more height and took a quarter off the
overflow, but the plan gives the bands about 40 um for the port-0 registers,
so the flow keeps 40 um.

Remaining fault
---------------

No setting reached zero overflow. Across the spine the global route counts
300 to 380 met3 wires and 300 to 570 met1 wires at every x from the west end
to the east end, against 323 met3 tracks; the west end alone sends about
600 wires east (register sets, APB, frame sequencer, and their buffers).
The floorplan as planned holds about 20 to 30% more wire than met1 to met4
carry in the spine, and the gate fails.

Flow settings taken: synthesis margin 1.0 ns, density 0.8 without the
routability mode, wide nets buffered before timing-driven placement.
