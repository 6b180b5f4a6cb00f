012 Narrow links across the boundaries
======================================

Run 011's floorplan with the RTL changes of the revision: the row
descriptors and the lane zone's share of each active set over a 16-bit row
link from the west spine, the fill beats to the staging as two 32-bit
halves, and the directory given the window's first tile instead of four
tags. The prefetcher's walk pass stands in the lane zone.

Result
------

=============================== =============== ================
item                            run 011         this run
=============================== =============== ================
nets across the west boundary   870             317
nets across the east boundary   634             676
west cut, spine                 1,774 (182%)    586 (60%)
east cut, spine                 2,094 (215%)    1,992 (204%)
lane zone                       68.2%           71.2%
rest of the east                73.6%           74.4%
global-route overflow           57,651          47,387
placed WNS / TNS (ss)           -1.108 / -451   -3.192 / -1,278
=============================== =============== ================

The net counts are those of the synthesized netlist by unit
(flow/unit_traffic.py); the east count includes the 185 nets between the
walk pass in the lane zone and the rest of the prefetcher.

Diagnosis
---------

The west boundary now meets its limit with room to spare. The east does
not: besides the side buses (about 250 nets) it carries the prefetcher's
pass outputs (185), its fill requests and pins, and the directory's lookup,
and the directory itself fills the east spine from the boundary to the east
edge. The worst placed paths run from the lookup's tile registers in the
lane zone through the directory and back to the arbiter's tile state in one
cycle, over 7.3 mm of wire with 16 buffers. The revision asks for the
directory to stay within about 1 mm of the boundary (its review estimated
6.9 ns there), which its 0.33 mm2 of cells in a 270 um spine cannot meet.
Run 013 fences it alone next to the boundary.
