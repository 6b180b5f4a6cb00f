006 Outline at 45% starting utilization
=======================================

A trial outside the specification, to see how much of the floorplan gate's
overflow the outline alone accounts for: the same netlist and flow as the
full run of the time, with the outline derived at 45% in place of 56%. The
core grows to 4,921.54 by 1,226.72 um (die 6.13 mm2, 4.00 to 1) and the
spine from 223 to 278 um.

Result
------

=============================================== ============ ============
figure                                          56% (plan)   45% (trial)
=============================================== ============ ============
placed WNS (ss)                                 -0.380 ns    +0.866 ns
utilization after placement                     65.9%        50.3%
global-route wire                               11.1 m       10.4 m
global-route overflow (gcell edges)             100,252      51,578
met3 at the lane zone's west cut                152%         103%
met3 at the lane zone's east cut                126%         135%
lane zone utilization                           74.4%        65.9%
=============================================== ============ ============

The met3 figures count wires on cuts through the macros of both rows beside
the lane zone, against the tracks of the spine and the bands there (479 at
56%, 563 at 45%), as the plan counts them. The plan expected about 300
wires at each cut.

Diagnosis
---------

A fifth more outline halves the overflow but does not clear it. At a
placement density of 0.8 the logic still gathers round the lane zone, and
the hot spots move with it to the spine just east and west of the lane
zone. The wires that cross the lane zone's boundaries are about twice the
plan's count, so the floorplan needs either more east-west tracks beside the
lane zone (a taller spine there, or signals on met5) or less traffic across
its boundaries (units kept on one side), not only a larger outline.

This trial is not part of the flow; the flow keeps 56%.
