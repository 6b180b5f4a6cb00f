029 First sign-off of the revision
==================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
7235fcb with an empty home folder: the flow to GDS (run 028's layout, since
the flow and the RTL are the same), the sign-off of ``trg``, the project's
own checks of the routed layout, and the kit update ECO. It is the first
sign-off of Revision 3; every sign-off figure before it (runs 010 to 023)
belongs to Revision 2, whose layout did not route.

Sign-off of ``trg``
-------------------

``SIGNOFF FAIL trg (not signed off): 21 passed; failed: routing, lvs; open:
antenna, drc, slack, clocks, electrical``. Routing and LVS failed only
because their pending rows were stale: nothing fails under them any more.

============ ========================================================================
section      result
============ ========================================================================
routing      pass; the router left no violation (the pending row of run 018 stale)
lvs          pass, macros as black boxes (the pending row of run 018 stale)
drc          3 of 4: npc.2, 13 markers beside tie cells; every other rule passes
antenna      31 nets on met4, each with a diode; the router's own check passed
             them (see run 030: the router counts the diode's gate area)
slack        setup -3.830 ns at ss on 46 endpoints (33.9 ns in all), -1.508 ns at
             tt, -0.373 ns at ff, all SRAM outputs into bank and alert registers;
             hold +0.045 ns
electrical   slew over 1.2 ns on 123 pins at ss, the worst the clock port's net
             into the tree's root (4.551 ns: the root stands 2.8 mm from the port
             and the port drives that wire alone); capacitance over on 79 pins,
             the clock port's net (603 fF against 199) and SRAM outputs (up to
             456 fF against 27.6)
clocks       14 of 16: clock slew 213 ps at tt (150 asked) on 66 register pins of
             side 0's write staging registers, one leaf of 82 pins along the
             north band over bank 0; port skew passes
power, ir    pass: 342.5 mW, static drop 0.73% (13.1 mV); both estimates, since
             the SRAMs have typical views only
others       design, size, structure, grid, bench, crossings, placement, equiv,
             parasitics, macros, corners, coverage, exceptions, constrained,
             sdc, gatesim, rtl, mutants pass
============ ========================================================================

The SRAM outputs' misses came from the buffers that the routing stage's
repair put on their nets: run 030 traces them and fixes the cause.

Own checks
----------

============================= =====================================================
check                         result
============================= =====================================================
floorplan gate                open items as run 028 (overflow 10,821, lane zone
                              77.1%, east spine cut 117%, north band cuts 113% and
                              135%); the self-test passes
routed-layout gate            setup -5.176 ns (listed); the rest passes
scan shift                    9 chains pass; self-test passes
scan capture                  2 patterns on 9 chains pass; self-test passes
four-state                    pass; both self-tests pass
clock tree                    at ss 163 of 22,884 clk registers more than 278 ps
                              (3% of the period) from their mean, the farthest
                              -347 ps; 2 of 24 SRAM clock pins more than 500 ps
                              from it (-929 to +319 ps); tt and ff pass, and the
                              shift mode's registers pass at 1,200 ps; self-test
                              passes
equivalence                   self-test passes (the proof itself ran in run 028)
views, LEF pin check          307 pins pass; self-test passes
kit update check              pass; self-test passes
kit update ECO                stopped in legalization: two new cells left their
                              region (DPL-0033); its sign-off, checks and views
                              did not run
============================= =====================================================

``runs/signoff.csv`` got this run's ``trg`` figures; its ``trg_eco`` rows
are still those of run 021.
