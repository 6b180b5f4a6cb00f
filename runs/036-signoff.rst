036 Sign-off of the flow of run 035
===================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
ed3b3c2 with an empty home folder, alone on the machine, beside the locked
limits: the flow to GDS with run 035's changes (rows in front of the SRAM
outputs, the 25 um alert band, the reset bypasses in their stage's region,
20% limit margins in routing's repair, the far SRAM clock pins and the clock
port's wire on buffers of their own, the delay file on extracted wires),
the sign-off of ``trg``, the project's own checks and the kit update ECO.
Every stage came out identical to run 035's trial t5, and the closing stage
ended at -0.285 ns by the flow's extraction (TNS -9.40 ns, hold +0.063 ns)
with 0 router violations and 0 antenna nets.

Sign-off of ``trg``
-------------------

``SIGNOFF OPEN trg (not signed off): 27 passed; open: slack, clocks``. The
lock compared equal. Electrical passes at every corner and mode for the
first time (204 slew and 40 capacitance pins in run 034).

============ ========================================================================
section      result
============ ========================================================================
slack        setup -0.039 ns at ss on 4 endpoints of the prefetcher's split stage
             (0.095 ns in all), met at tt (+1.870) and ff (+2.603) and in the
             shift mode; recovery +0.220 ns, removal +0.180 ns, hold +0.044 ns
             (paths through the SRAMs are estimates on their typical views)
clocks       14 of 16: clock slew 159 ps at tt on 27 pins of one leaf of the
             split stage (150 asked); port skew 0.296 ns for clk, 0.163 ns for
             pclk
electrical   pass at every corner and mode
drc, lvs     pass (macros as black boxes; density not checked)
routing,     pass
antenna
power, ir    pass: 333.9 mW (161.2 of it the SRAMs'), static drop 0.68% (12.2 mV);
             estimates, since the SRAMs have typical views only
others       lock, design, size, structure, grid, bench, crossings, placement,
             equiv, parasitics, macros, corners, coverage, exceptions,
             constrained, sdc, gatesim, rtl, mutants and goals pass
============ ========================================================================

Own checks
----------

============================= =====================================================
check                         result
============================= =====================================================
floorplan gate                open as listed: 6,126 overflowing gcell edges (10,471
                              in run 034), lane zone 77.0%, east spine cut 115.6%,
                              north band cuts 103.7% and 109.9%, start utilization
                              61.2%; new and listed since: the east south band cut
                              94.7%; the rest passes; self-test passes
routed-layout gate            setup -0.285 ns by the flow's extraction read back
                              (listed); router violations, antennas, hold and
                              unrouted nets pass
scan shift                    pass, all nine chains (chains 1 and 2 failed in runs
                              031 to 034); self-test passes
scan capture                  pass, all nine chains in both patterns; self-test
                              passes
four-state                    pass; both self-tests pass
clock tree                    fail: at ss 1,438 of 22,884 clk registers more than
                              278 ps from their mean (farthest +490 ps) and 5 of
                              24 SRAM pins beyond 500 ps (-1,072 to +477 ps); at
                              tt 17 registers (+283 ps) and one SRAM pin (-556 ps),
                              which no row listed; ff passes; the tree builder
                              reported 611 ps of skew (325 ps in run 034);
                              self-test passes
equivalence                   the routed netlist proved equal to the RTL; self-test
                              passes
views                         built; the LEF pin check passes on 307 pins, and its
                              self-test passes
kit update check              pass; self-test passes
============================= =====================================================

The clock tree check's tt rows were added after this run.

Kit update ECO
--------------

``make eco`` on a copy of this run's routed database: 219 banned gates split
(none of them moved, with o2111ai now split as o211ai and nand2b), 238 delay
cells replaced (125 cells added), 409 new and grown cells on free sites near
their places, 2,074 nets routed again and none left open. By the flow's
extraction the frozen layout reads -0.304 ns under the kit's rules, -0.596
ns under the updated ones, and -1.156 ns after the ECO.

``signoff run signoff/trg_eco.toml`` with the updated capacitance:

============ ========================================================================
section      result
============ ========================================================================
slack        setup -0.983 ns at ss on 202 endpoints (30.9 ns in all), the
             prefetcher's split stage again; recovery -0.020 ns on one endpoint
frozen       8 of 9: 4 placement changes beyond the 51 allowed, four delay cells
             of the frozen layout's hold repair on port and repair buffers,
             whose names the exceptions do not cover, made clock delay buffers
             one site wider and moved by a row or a site (89 in run 034)
electrical   37 slew pins over 1.2 ns at ss (worst 1.86 ns) and 1 capacitance
             pin, in the split stage
clocks       clock slew 174 ps at tt on 44 pins
============ ========================================================================

``SIGNOFF FAIL trg_eco (not signed off): 26 passed; failed: frozen; open:
slack, clocks, electrical``. DRC, LVS, routing, antennas, parasitics,
equivalence and the gate-level simulations pass.

The ECO check's mapping item could not run in this run (its script read the
second gate's inputs as A and B), so ``make eco-checks`` stopped before the
layout items. Commit d67ab48 reads the inverted input; its two commands
were then run by hand on this build. The mapping passes every entry, and
the ECO's own targets are met: no banned cell left (457 in the frozen
layout), standard-cell area +0.18% against 3%, hold buffers 0.69% of the
cell area against 2% (0.60% frozen), and die, core, rows (1,707), macros
(12) and pins (276) unchanged. Its self-tests and the mapping check's
self-test pass, and the views of the ECO layout were built, with the LEF
pin check passing on 307 pins. The ECO's setup loss beyond the update's own
(0.56 ns by the flow's extraction, in the split stage) has not been traced.
``runs/signoff.csv`` holds this run's ``trg`` and ``trg_eco`` figures.
Release 1.0 was not run.
