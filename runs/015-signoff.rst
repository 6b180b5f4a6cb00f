015 Sign-off of the revised floorplan
=====================================

``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
0080cd4 with an empty HOME: synthesis through the GDS, the whole sign-off
in both modes at the three corners, the project's own checks and their
self-tests, the hand-off views, and the kit update ECO with its own sign-off.
The flow took about 16 minutes and the frozen design's sign-off 48, most of
it in DRC. ``runs/signoff.csv`` holds the run's figures.

Sign-off of the frozen design
-----------------------------

The verdict was SIGNOFF FAIL, with 21 checks passed.

::

  PASS  lock, design, size, bench, structure, grid, crossings, placement,
        coverage, equiv, parasitics, corners, macros, constrained,
        exceptions, sdc, power, gatesim, rtl, mutants, goals
  FAIL  slack        31 of 42 items passed
          fail setup/func/ss_100C_1v60: -10.309 ns, u_post_fetch.u_fill.
          alert_full[8] to u_post_fetch.u_dir.g_set[1].g_way[15].u_state_gate;
          3081 of 52143 endpoints miss
          fail recovery/func/ss_100C_1v60: -16.589 ns, u_core_reset.second to
          u_post_fetch.u_dir.w_allocate_way[15]/RESET_B
          fail hold/func/ff_n40C_1v95: -0.15387 ns, fill_rsp_data[44] to
          u_post_fetch.u_fill.upper_data[12]
  FAIL  clocks       11 of 16 items passed
          fail port_skew/func/ss_100C_1v60/clk: 1.2716 ns (at most 0.5)
  ERROR ir           power.sources: ['met4', 21.18, 1187.64] lies on no wire
  OPEN  routing      76320 shorts
  OPEN  drc          3 of 17 items passed (m3.2 15304, m1.2 9174, m2.2 7446)
  OPEN  lvs          1220 shorts
  OPEN  antenna      1262 nets
  OPEN  electrical   slew over on 1764 pins at ss, capacitance on 397
  FAIL  record       nothing fails under the pending row trg:record
  figures: synth_cells=1.0826e+05 cell_area_um2=1.6398e+06
  power_mw=361.15 setup_slack_ns=-16.589 hold_slack_ns=-0.4428

The IR check could not run, because the committed power sources still held
the first floorplan's strap ends, which the thin bands no longer reach.
``flow/power_sources.py`` now leaves out the short stubs at the keep-outs,
and the file was made again from this run's DEF (commit "Feed the grid only
at strap ends that join it"). ``signoff run --only ir`` on this run's layout
with it then passed: 0.81% on vccd1 and 0.83% on vssd1 (limit 3%), 194
feed points a net. The record row was removed, since the run wrote
``runs/signoff.csv``.

=============================== =============================================
figure                          value
=============================== =============================================
standard cells synthesized      108,255
cell area, sign-off             1.640 mm2
setup, func, ss / tt            -10.309 / -1.166 ns
recovery, func, ss              -16.589 ns (the core reset into the directory)
hold, func, ss / tt / ff        -0.443 / -0.251 / -0.154 ns (at fill_rsp_data)
static IR drop                  0.81% vccd1, 0.83% vssd1
power (typical, workload)       361.1 mW with the SRAMs as specified
throughput per lane             0.657 pixels per cycle
mutants                         27 of 30, 14 of 20
=============================== =============================================

Own checks
----------

=============================== ============================================
check                           result
=============================== ============================================
floorplan gate                  every miss open with its listed figure:
                                overflow 52,954, east spine cut 203%,
                                lane zone 71.7%, east region 74.6%
floorplan check self-test       passes: a moved lane cell fails
routed-layout gate              open: 121,025 router violations, 1,265
                                antenna nets, -7.650 ns setup; hold passes
scan shift and self-test        all nine chains pass; the cut chain fails
scan capture and self-test      pass
four-state check and self-test  pass
clock tree                      fails at every corner: 6,439 clk registers
                                more than 278 ps from the mean at ss, up to
                                +4,388 ps in the directory; self-test passes
equivalence and self-test       the routed netlist equals the RTL; the
                                changed gate is found
=============================== ============================================

Diagnosis
---------

The router rested after three passes with 138,927 violations, so neither
antenna repair nor timing repair ran on its wires. Every failing class
follows from the overflow that the floorplan gate lists: the spacing,
short and cut faults, the LVS shorts, antennas on long detoured inputs, the
slew of the core reset's net into the directory (7.5 ns), which makes the
recovery miss, and clock branches that the router detoured by up to 4.4 ns,
which make the clock tree miss and much of the setup miss. Beyond the
detours, the worst setup paths run from the lane zone through the directory
and back in one cycle, which run 012 traced to the directory's size
against the east spine. Run 009 without fences had placed the directory
beside the lookup and missed setup by 0.56 ns, with 123,175 violations. The
fences took the router violations down in the trial (run 014) but set the
directory 1 to 2 mm from its lookup.

Not run
-------

``signoff run --release`` was not run for either configuration: the
release bars allow nothing open, and both verdicts are already FAIL.

Kit update ECO
--------------

The ECO stage first stopped in legalization (DPL-0038, 4,269 sites short):
its new cells belonged to no placement region, and every row lies in one.
With the cells joining the region they stand in (commit "Let the ECO's new
cells join the placement region"), ``make -k signoff-eco eco-checks
views-eco views-check-eco`` ran on the same clone, with that fix and the
regenerated power sources copied in.

::

  pass  banned_cells: 0 banned cells in the ECO layout (1742 in the frozen one)
  FAIL  area_growth: standard-cell area 1,639,847.7 to 1,689,844.4 um2, +3.05% against 3.0%
  FAIL  hold_buffers: hold buffers 40,497.6 um2, 2.40% of the cell area against under 2.0% (frozen 1.95%)
  pass  die, core, rows (1723, 0 differ), macros (12, 0 moved), pins (276, 0 changed)

The ECO's sign-off (``signoff/trg_eco.toml``, the updated extraction rules
and Liberty at each corner, the frozen table on run 015's routed DEF) took
72 minutes and gave SIGNOFF FAIL with 22 checks passed::

  SIGNOFF FAIL trg_eco (not signed off): 22 passed; failed: routing, antenna,
  drc, lvs, clocks; open: frozen, slack, electrical
  fail placement: 5637 changes
  fail setup/func/ss_100C_1v60: -53.623 ns; 4830 of 52143 endpoints miss
  fail rule/m3.2: 66689 of 'm3.2 : min. m3 spacing : 0.3um'
  pass drop/vccd1: 0.85228 % (at most 3); drop/vssd1: 0.874 %
  figures: cell_area_um2=1.68984e+06 power_mw=376.28

The ECO's hand-off views built, and their LEF passed the pin check (307
items).

The ECO split 131 gates, replaced every delay cell, resized 12,996 cells and
added 5,926. Legalization moved 5,850 cells, some by 1.5 mm, because the
regions stand above 70%, and the incremental route rested with more than a
million violations. Its timing (-53.6 ns at ss) therefore shows the moved
cells, not the update's cost, which the flow's own extraction puts at 2.1 ns
of setup slack on the frozen layout (-15.645 ns with the kit's rules, -17.704
ns with the updated ones).
