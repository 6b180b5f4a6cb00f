040 Sign-off of the crossings mend with the timing ECO
=====================================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
4f9d2cb with an empty home folder, beside the locked limits: the flow to
GDS on the mended crossings (commit 59ec6f0) with run 039's timing ECO, the
sign-off of ``trg``, the project's own checks, and the kit update ECO on
the new frozen layout with the sign-off of ``trg_eco``. The final layout
came out identical to run 039's trial e3. Sign-off read the feed points of
the layout that it signed off (``build/flow/final/power_sources.toml``).

The closing stage ended at -0.172 ns on the flow's extraction (TNS -5.12
ns, hold +0.085 ns) with 0 router violations and 0 antenna nets. The
timing ECO's first round, on sign-off's extraction of that layout, gave
clock leaf ``clknet_leaf_329_clk`` a clkbuf_16, sized 25 cells, added one
hold buffer, moved 8 grown cells to free sites nearby and routed 49 nets
again; the second sized one cell and routed 2 nets. Cell area by stage
(``make final``): 1.179 mm2 synthesized, 1.384 with scan flops and taps,
1.466 placed, 1.517 with the tree, 1.558 routed, 1.561 closed and 1.562
after the timing ECO.

Sign-off of ``trg``
-------------------

``SIGNOFF PASS trg: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``. The lock compared equal.

============ ========================================================================
section      result
============ ========================================================================
slack        setup +0.008 ns at ss (side 1's bank data into the window register),
             +1.967 ns at tt, +2.690 ns at ff, and met in the shift mode; hold
             +0.084 ns (ff); recovery +0.338 ns (ss), removal +0.238 ns (ff);
             paths through the SRAMs are estimates on their typical views
clocks       pass: clock slew 125 ps at tt, port skew 0.248 ns for ``clk`` at ss
electrical   pass at every corner and mode
drc, lvs     pass (macros as black boxes)
routing,     pass
antenna
power, ir    pass: 340.9 mW (161.2 of it the SRAMs'), static drop 0.70% (12.7 mV);
             estimates, since the SRAMs have typical views only
function     bench (twelve runs), coverage (lines 99.6%, branches 99.1%) and
             mutants (28 of 30, 14 of 20 in control logic, the same eight
             survivors as before) pass
others       lock, design, size, structure, grid, crossings, placement, equiv,
             parasitics, macros, corners, exceptions, constrained, sdc, gatesim
             and rtl pass
============ ========================================================================

``signoff run signoff/trg.toml --release`` on the run's build then gave
``SIGNOFF PASS trg: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, the record included. The release bars of ``trg_eco`` were not
run, since its sign-off is open.

Against run 038: setup +0.129 to +0.008 ns, hold +0.051 to +0.084 ns,
recovery +1.219 to +0.338 ns, clock slew at tt 132 to 125 ps, placed cell
area 1.514 to 1.524 mm2, power 336.2 to 340.9 mW.

Own checks
----------

============================= =====================================================
check                         result
============================= =====================================================
crossings (``crossing-hold``) pass, and each of the three failing copies fails
floorplan gate                open as listed: 11,949 overflowing gcell edges
                              (6,126 in run 038), lane zone 76.9%, east spine cut
                              117.4%, north band cuts 98.6% and 118.1%, start
                              utilization 61.2%; the east south band now passes
                              (64.7%), and its row is removed; self-test passes
routed-layout gate            open as listed: setup -0.172 ns on the flow's
                              extraction after the closing stage; hold +0.085 ns,
                              0 router violations, 0 antenna nets, 0 unrouted nets
scan shift, scan capture      pass on all nine chains; both self-tests pass
four-state                    pass; self-tests pass
clock tree                    open as listed at ss: 933 registers beyond 278 ps
                              (farthest -414 ps) and 2 SRAM clock pins beyond
                              500 ps (farthest -920 ps); passes at tt and ff, so
                              the two tt rows are removed; self-test passes
equivalence                   the timing ECO's netlist proved against the RTL;
                              self-test passes
views, LEF pins               pass; self-test passes
kit update check              pass; self-test passes
============================= =====================================================

The tree builder built 6.84 to 7.24 ns of latency and 397 ps of skew on
this placement, against 4.69 to 4.97 ns and 283 ps on run 038's, with the
same settings, and the registers' spread at ss follows from it.

Kit update ECO and ``trg_eco``
------------------------------

The ECO split 221 gates and replaced 420 delay cells, 58 of them as
``buf_1`` in place with the clock delay buffer ahead, routed 2,456 nets
again and left no net open. Its own targets, by ``checks/eco/eco_check.py``:

=================== ====================================================
target              result
=================== ====================================================
banned cells        0 left (641 in the frozen layout)
area growth         +0.07% (1,523,785 to 1,524,926 um2), against 3%
hold buffers        0.86% of the cell area (0.85% frozen), against 2%
die, core, rows,    unchanged
macros, pins
=================== ====================================================

The flow's own timing at ss: -0.177 ns on the frozen layout under the
kit's rules, -0.780 ns under the updated ones and -1.219 ns after the ECO.

``SIGNOFF OPEN trg_eco (not signed off): 28 passed; open: slack,
electrical``. The frozen placement, clocks, DRC, LVS, routing, antenna,
power and every other section pass. The two open sections stand in
signoff/pending with the figures below, brought to this run after it:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.83442 ns (at least 0),
        u_post_fetch.u_lookup.u_pass.s1_served[0]$_DFFE_PP_/Q to
        u_post_fetch.u_lookup.kept_tile_x[2]$_DFFE_PP_/D; 139 of 54197 endpoints miss, by 40.58 ns in all
   fail slew/func/ss_100C_1v60: 14 pins over; worst antload185/A 1.283 ns (at most 1.2)

The worst path crosses the second gates (``nand2b_1``) of two split
``o2111ai``, which take 0.53 and 0.75 ns. The 14 slew pins lie on long
nets of the crossbar's sides and window select, which the frozen layout
routes within the limit and the update's +12% wire capacitance takes up to
7% over it. Against run 038: setup -1.957 to -0.834 ns, slew pins 5 to 14,
capacitance pins 1 to 0. The ECO's views build, and their LEF pins pass
(307).
