038 Sign-off of the flow of run 037
===================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
96ed4b3 with an empty home folder, beside the locked limits: the flow to
GDS with run 037's changes (the tree's skew limit of 0.15 ns, SRAM clock
pins on leaves of registers alone, the closing stage's buffers on the last
pins near a limit), the sign-off of ``trg``, the project's own checks and
the kit update ECO. The final layout came out identical to run 037's trial
k9. The closing stage ended at -0.109 ns by the flow's extraction (TNS
-0.22 ns, hold +0.047 ns) with 0 router violations and 0 antenna nets,
after 67 and then 1 nets near a limit were mended.

Sign-off of ``trg``
-------------------

``SIGNOFF PASS trg: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``. The lock compared equal.

============ ========================================================================
section      result
============ ========================================================================
slack        setup +0.129 ns at ss, +2.337 ns at tt, +2.887 ns at ff, and met in
             the shift mode; hold +0.051 ns (ff); recovery +1.219 ns (ss),
             removal +0.251 ns (ff); paths through the SRAMs are estimates on
             their typical views
clocks       pass: clock slew 132 ps at tt, port skew 0.129 ns for ``clk``
electrical   pass at every corner and mode
drc, lvs     pass (macros as black boxes)
routing,     pass
antenna
power, ir    pass: 336.2 mW (161.2 of it the SRAMs'), static drop 0.69% (12.4 mV);
             estimates, since the SRAMs have typical views only
others       lock, design, size, structure, grid, bench, crossings, placement,
             equiv, parasitics, macros, corners, coverage, exceptions,
             constrained, sdc, gatesim, rtl, mutants and goals pass
============ ========================================================================

Against run 036: setup -0.039 to +0.129 ns, recovery +0.220 to +1.219 ns,
clock slew at tt 159 to 132 ps, placed cell area 1.504 to 1.514 mm2.

Own checks
----------

============================= =====================================================
check                         result
============================= =====================================================
floorplan gate                open as listed, unchanged from run 036 (same
                              placement): 6,126 overflowing gcell edges, lane
                              zone 77.0%, east spine cut 115.6%, north band
                              cuts 103.7% and 109.9%, east south band 94.7%,
                              start utilization 61.2%; the rest passes;
                              self-test passes
routed-layout gate            setup -0.109 ns by the flow's extraction (listed);
                              router violations, antennas, hold and unrouted
                              nets pass
scan shift                    pass, all nine chains; self-test passes
scan capture                  pass, all nine chains in both patterns; self-test
                              passes
four-state                    pass; both self-tests pass
clock tree                    open: at ss 21 of 22,884 clk registers beyond 278
                              ps of their mean (farthest +287 ps, 1,438 in run
                              036); 2 of 24 SRAM pins beyond 500 ps at ss
                              (-1,013 to +391 ps) and 1 at tt (-532 ps), the
                              east FIFO macro's clk0 on a leaf of clock gates;
                              registers pass at tt and ff, everything at ff;
                              self-test passes
equivalence                   the routed netlist proved equal to the RTL; self-test
                              passes
views                         built; the LEF pin check passes on 307 pins, and its
                              self-test passes
kit update check              pass; self-test passes
============================= =====================================================

The same layout's clock tree check on the parasitics of a ``--only`` run
(trial k9) read the register mean 144 ps earlier and every register within
the window; the difference between the two extractions has not been traced.

Kit update ECO
--------------

``make eco`` on a copy of this run's routed database: 222 banned gates
split, 106 delay cells replaced (21 of them as ``buf_1`` in place with the
clock delay buffer ahead, 28 cells added), 250 new cells on free sites
near their places, 1,736 nets routed again and none left open, and no cell
of the frozen layout moved. By the flow's extraction the frozen layout
reads -0.112 ns under the kit's rules and -0.420 ns under the updated ones,
and -2.312 ns after the ECO (TNS -761.3 ns).

The ECO's own targets (``make eco-checks``): no banned cell left (328 in
the frozen layout), standard-cell area +0.14% against 3%, hold buffers
0.51% of the cell area against 2% (0.50% frozen), and die, core, rows
(1,707), macros (12) and pins (276) unchanged.

``signoff run signoff/trg_eco.toml`` with the updated capacitance:

============ ========================================================================
section      result
============ ========================================================================
frozen       pass, with no exceptions (4 cells beyond them in run 036)
slack        setup -1.957 ns at ss on 761 endpoints of the prefetcher's split
             stage (510.3 ns in all); the worst path runs from a frozen nor3_1
             into the second gate of a split o2111ai placed 110 um away
electrical   5 slew pins (worst 1.76 ns) and 1 capacitance pin (36.2 fF), all
             on that nor3_1's net
clocks       every clock item passes; the section fails on its pending row,
             which listed run 036's clock slew and is now removed
others       lock, design, size, structure, grid, bench, crossings, equiv,
             placement, antenna, parasitics, macros, corners, coverage,
             exceptions, constrained, sdc, power, ir, gatesim, routing, rtl,
             mutants, lvs, drc and goals pass
============ ========================================================================

``SIGNOFF FAIL trg_eco (not signed off): 27 passed; failed: clocks; open:
slack, electrical``. The mapping check passes every entry, and the views
of the ECO layout were built, with the LEF pin check passing on 307 pins.
All self-tests pass. ``runs/signoff.csv`` holds this run's ``trg`` and
``trg_eco`` figures.

The ECO's second gates on the split stage are the cause of its setup and
electrical misses (see the kit update note).

Release bars
------------

``signoff run signoff/trg.toml --release`` on this run's build, after the
run: ``SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, the record section included (18 of 18). The release bars
of ``trg_eco`` were not run, since its sign-off fails, so release 1.0 is
not made.

CI's ``.ci/run`` on a clean clone of the same commit, with an empty home
folder, ended with exit 0 in 28 minutes, beside this run.
