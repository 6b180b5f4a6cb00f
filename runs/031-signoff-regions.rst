031 Sign-off with the macros in regions
=======================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
02403c0 (run 030's fixes and the new closing stage) with an empty home
folder. The final stage still loaded the routing stage's database, so the
layout that sign-off judged is the one before the closing repair; commit
27f7b33 makes the final stage take the closing stage's database. The run
was stopped after the scan shift check, to give its cores to run 033.

``SIGNOFF FAIL trg (not signed off): 21 passed; failed: routing, antenna,
lvs; open: drc, slack, clocks, electrical``. Routing, antennas and LVS
failed only on stale pending rows: nothing fails under them.

============ ========================================================================
section      result
============ ========================================================================
routing      pass (stale row)
antenna      pass (stale row): the router's copy of the cells' LEF (run 030) took
             run 029's 31 nets to none
lvs          pass, macros as black boxes (stale row)
drc          npc.2, 13 markers, each at an and2_0 cell beside its neighbour (at
             (2697.98, 874.32), (2175.42, 257.30), (1289.00, 711.15) and 10 more):
             the tie cells' padding did not reach them
slack        setup -0.267 ns at ss on 27 endpoints (2.0 ns in all), the
             prefetcher's walk pass: 7.8 ns of logic in its first stage and
             0.65 ns between its launch and capture clocks under the slow
             corner's derates; recovery -0.233 ns at ss on 49 endpoints, the
             east region's reset stage through its scan bypass (which placement
             puts in the west region) into the directory; hold +0.075 ns
electrical   slew over 1.2 ns on 218 pins at ss, the worst the clock port's net
             (3.52 ns into the tree's root); capacitance over on 41 pins: the
             clock port's net (468 fF against 199), one repair buffer (440 fF
             against 353) and SRAM outputs (the low FIFO's dout1[1] 59.7 fF,
             the west alert macro's dout0[2] 45.2 fF, against 27.6)
clocks       14 of 16: clock slew 276 ps at tt on 33 register pins of side 0's
             write staging registers (the leaf of run 029)
power, ir    pass: 340 mW
others       as run 029
============ ========================================================================

Own checks
----------

The floorplan gate (on the placement, which the closing stage does not
change): 10,471 overflowing gcell edges, lane zone 77.5%, east spine cut
117.6%, north band cuts 90.4% (west) and 173.5% (east), every other item
passing; the routed-layout gate on the closing stage: setup -0.470 ns by the
flow's extraction, 0 router violations, 0 antenna nets, hold +0.040 ns.

The scan shift simulation of the final netlist (the routing stage's) with
its slow-corner delays failed on two chains: chain 1 came out two cycles
early with 253 wrong bits, chain 2 with 391 wrong bits; the other seven
passed, as did the self-test. Sign-off's static hold in the shift mode
passed at every corner on the same layout. The chains that fail were not
traced further in this run; run 033 repeats the check on the closed layout.

Not run: scan capture, four-state, clock tree, equivalence of this run's
netlist, views and the kit update ECO (the run was stopped).
