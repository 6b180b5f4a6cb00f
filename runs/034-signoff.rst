034 Sign-off of the closed layout
=================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
2626d3c with an empty home folder, alone on the machine: the flow to GDS
with the closing stage (the clock port's buffer, every and2_0 made an
and2_1, the repair's further rounds), the sign-off of ``trg``, the project's
own checks and the kit update ECO. The closing stage ended at -0.088 ns by
the flow's own extraction (TNS -1.877 ns, hold +0.042 ns), with 0 router
violations and 0 antenna nets.

Sign-off of ``trg``
-------------------

``SIGNOFF FAIL trg (not signed off): 24 passed; failed: drc, slack; open:
clocks, electrical``. DRC and slack failed only because their pending rows
were stale: nothing fails under them.

============ ========================================================================
section      result
============ ========================================================================
slack        pass: setup +0.009 ns at ss, met at every corner and mode, recovery
             met, hold +0.076 ns (paths through the SRAMs are estimates on their
             typical views)
drc          pass: the and2_0 swap removed run 031's 13 npc.2 markers (macros as
             black boxes; density not checked)
lvs          pass, macros as black boxes
routing      pass
antenna      pass
electrical   7 of 19: slew over 1.2 ns on 204 pins at ss, the worst 2.81 ns at two of
             side 1's bank register multiplexers on a fill half-beat net along the
             east north band; capacitance over on 40 pins (a repair buffer 442 fF,
             an arbiter register 274 fF, SRAM outputs up to 59 fF against 27.6)
clocks       14 of 16: clock slew 276 ps at tt on 33 register pins of side 0's
             write staging registers; port skew passes
power, ir    pass: 340.2 mW (161.4 of it the SRAMs'), static drop 0.71% (12.8 mV);
             estimates, since the SRAMs have typical views only
others       design, size, structure, grid, bench, crossings, placement, equiv,
             parasitics, macros, corners, coverage, exceptions, constrained, sdc,
             gatesim, rtl and mutants pass
============ ========================================================================

Own checks
----------

============================= =====================================================
check                         result
============================= =====================================================
floorplan gate                open as listed: 10,471 overflowing gcell edges, lane
                              zone 77.5%, east spine cut 117.6%, north band cuts
                              90.4% and 173.5%, start utilization 61.2%; the rest
                              passes; self-test passes
routed-layout gate            setup -0.088 ns by the flow's extraction (listed);
                              router violations, antennas, hold and unrouted nets
                              pass
scan shift                    chains 1 and 2 fail (253 and 391 wrong bits), the
                              other seven pass; self-test passes
scan capture                  the reset and set nets stay high through both
                              patterns; chains 1 and 2 fail both patterns (396 and
                              307 bits unlike the captured state in pattern 1),
                              the other seven chains pass; self-test passes
four-state                    pass; both self-tests pass
clock tree                    at ss, 68 of 22,884 clk registers more than 278 ps
                              from their mean (farthest +356 ps) and 3 of 24 SRAM
                              clock pins more than 500 ps from it (-794 to +245
                              ps); tt and ff pass in both modes; self-test passes
equivalence                   the routed netlist proved equal to the RTL; self-test
                              passes
views                         built; the LEF pin check passes on 307 pins, and its
                              self-test passes
kit update check              the updated kit passes field by field; self-test
                              passes
============================= =====================================================

The scan chains that fail in shift fail in capture as well, which points at
the shift path of those two chains on this placement rather than at the
capture logic; they stand as open items (see Verification).

Kit update ECO
--------------

``make eco`` on a copy of this run's routed database, with the updated
kit: 226 banned gates split into two allowed gates, 115 delay cells
replaced (17 cells added), 437 of 444 new and grown cells on free sites
near their places and the other 7 further out in their own region (the fix
of commit f5d55ff; run 029's ECO stopped here), 1,788 nets routed again and
none left open.

``signoff run signoff/trg_eco.toml`` on the ECO layout, with the updated
capacitance:

============ ========================================================================
section      result
============ ========================================================================
slack        setup -0.473 ns at ss on 81 endpoints (the directory's compare
             select into its hit registers) and recovery -0.193 ns on 46 (the
             east region's reset stage into the directory), both met on the
             frozen layout under the kit's own rules; hold met
frozen       8 of 9: 89 placement changes beyond the table's 53 exceptions, lane
             cells that the legalizer shifted or turned by a row
electrical   slew over 1.2 ns on 312 pins at ss, capacitance over on 44, the
             frozen layout's misses grown by the updated capacitance
clocks       clock slew 300 ps at tt on 87 pins
antenna,     pass (their pending rows, from run 021, were stale)
routing,
lvs,
parasitics
drc          pass (its pending row, from run 021, was stale)
============ ========================================================================

``SIGNOFF FAIL trg_eco (not signed off): 20 passed; failed: routing, antenna,
drc, lvs, parasitics; open: frozen, slack, clocks, electrical``; the five
that failed did so only on stale pending rows.

The ECO's own checks pass: no banned cell left (341 in the frozen layout),
standard-cell area +0.14% against 3%, hold buffers 0.56% of the cell area
against 2% (0.54% frozen), and die, core, rows (1,707), macros (12) and pins
(276) unchanged; their self-tests and the mapping check's self-test pass.
``runs/signoff.csv`` holds this run's ``trg`` and ``trg_eco`` figures. The
views of the ECO layout and release 1.0 were not run.
