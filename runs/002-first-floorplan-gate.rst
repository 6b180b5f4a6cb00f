002 First floorplan gate
========================

The netlist of run 001 through floorplan, power grid, scan swap and stitch,
timing-driven placement at a target density of 0.62 with the placer's own
routability mode, and global routing of the placed netlist.

Result
------

======================================= ===============================
figure                                  value
======================================= ===============================
utilization at the start                56.0%
utilization after placement             67.9%
placed WNS / TNS (ss, func)             -2.057 / -4,698 ns
hold (ff)                               +0.064 ns
global-route overflow                   174,393 gcell edges
met3 at the lane zone's west / east cut 75.8% / 60.0%
zones over 60%                          lane zone 78.3%, spines 68.7% and 66.4%
======================================= ===============================

Global routing used 110% of met1, 80% of met2, 93% of met3 and 51% of met4.

Diagnosis
---------

Timing. The worst paths are logic, not wire: the arbiter's grant to
``cmd_read`` runs through about 40 gates, and the lanes' relative height
through three full adders. The scan flops add about 0.4 ns (setup of
``sdfrtp`` is 0.71 ns at the slow corner). Synthesis had built the netlist to
meet the clock exactly by its own estimate, with nothing left for scan or the
long wires that lead round the macros.

Area. Timing-driven placement added 30% of cell area in its own repairs,
most of it while the netlist was 2 ns short; the start of 56% became 68%.

Routes. The macros block met1 to met4 over their whole area, so every
east-west wire outside the lane zone runs in the spine (about 215 um high)
or the two 40 um bands. The map shows the spine over capacity along its
whole length. Placement at 0.62 spread the post fetch units along the whole
spine: ``u_dir`` covered x from 2,550 to 4,364 um and ``u_prefetch`` from
2,471 to 4,623 um.

Fix that followed
-----------------

Synthesis gets a margin of 1.0 ns on top of the constraints' uncertainty for
the scan flops and the wires, and the wide nets (reset, scan enable) are
buffered before timing-driven placement (run 003).
