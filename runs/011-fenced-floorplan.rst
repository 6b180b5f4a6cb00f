011 Fenced floorplan of the revision
====================================

The frozen RTL of run 009 placed on the revised floorplan, judged at global
route. Four changes went in together, each for a cause that run 009 showed:

- Synthesis builds each unit of 500 gates or more in place with the ports of
  its RTL (it optimized across module borders before), so that every cell
  stays under its unit and can be fenced. The margin fell from 1.0 ns on
  every path to 0.3 ns for the scan flops and sizing.
- Each unit stands in an exclusive region on one side of each lane-zone
  boundary (west, lane, east), and the output queue in the bands under the
  FIFO macros. Cells that repair, ties and the tree add join the region in
  which they were put. A 10 um strip along each boundary stays outside every
  region, since the placer needs rows there for buffers that no region holds.
- The alert macros moved to the row ends. Each port gets a buffer.
- The banks and alert macros stand 15 um from the core edge instead of 40.
  The bands beside them held 13 to 31% in run 009 while the spine
  overflowed; the spine gains 41 um at its narrowest (230 to 271 um).

Result
------

Three placements were needed before the fences placed:

===================================================== =========== ==========
attempt                                               overflow    placed WNS
===================================================== =========== ==========
run 009, no fences                                    104,808     +0.754
fences, timing-driven second placement                249,655     -1.111
fences, second placement by wire length               83,547      -0.717
the same, 15 um bands, lane post select padded        57,651      -1.108
===================================================== =========== ==========

The timing-driven placement buffers nets virtually and puts those buffers,
which belong to no region, into the open strips. They piled up there, the
placement ended at 19% overflow, and the routes detoured round the pile, so
the second placement now goes by wire length and timing is left to repair.
The first fenced attempts also stopped in detailed placement (DPL-0036,
15,608 sites short) until every added cell joined a region.

The last row's region and cut figures (floorplan check):

=============================== ===================== ==========
item                            measured              limit
=============================== ===================== ==========
lane zone                       68.2%                 62%
spine within 300 um, west/east  76.2% / 73.9%         62%
rest of the west / east         53.8% / 73.6%         68%
west cut, spine                 1,774 wires, 182%     85%
east cut, spine                 2,094 wires, 215%     85%
=============================== ===================== ==========

Diagnosis
---------

The fences removed the units that straddled the boundaries, but the nets
that the RTL sends across them did not fit: 870 at the west boundary and
634 at the east by the synthesized netlist (flow/unit_traffic.py). At the
west, 244 are the two active sets' fields that the lane tags read and 299
are the row descriptors to the lookup and the prefetcher, which is what the
revision's links remove. The east region holds the directory and the
prefetcher, 0.50 mm2 of cells in 0.67 mm2, and stands at 74% against 68%.
The prefetcher's own pass (0.09 mm2) was therefore placed in the lane zone.

Not checked here
----------------

Nothing was routed in detail. Utilization at the start (58.0% against 56%)
follows from the in-place synthesis, which is 4.5% larger than synthesis
across borders.
