018 Sign-off with the slew limit and the wire price
===================================================

``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
23dca80 with an empty HOME, on the settings that run 017 kept: data slew held
to 1.2 ns and wire priced against area in synthesis. RTL, floorplan and
regions are those of run 015. The flow to the GDS took 13 minutes, the frozen
design's sign-off 48, its own checks and views 36, the kit update ECO 8 and
the ECO's sign-off 48, 156 minutes in all. ``runs/signoff.csv`` holds the
figures of both configurations.

Sign-off of the frozen design
-----------------------------

The verdict was SIGNOFF OPEN, with 22 checks passed and every failing item
listed in ``signoff/pending``. Run 015 had failed slack, clocks and IR drop
outright.

::

  PASS  lock, design, size, structure, bench, grid, crossings, placement,
        equiv, coverage, macros, parasitics, corners, exceptions,
        constrained, sdc, power, ir, gatesim, rtl, mutants, goals
  OPEN  antenna      1787 nets break an antenna rule
  OPEN  electrical   7 of 19 items passed; slew/func/ss_100C_1v60: 751 pins over
  OPEN  slack        37 of 42 items passed
          fail recovery/func/ss_100C_1v60: -18.223 ns, u_core_reset.second to
          u_post_fetch.u_dir.g_set[0].g_way[18].entry_state[0]/RESET_B
          fail setup/func/ss_100C_1v60: -8.2359 ns, u_post_fetch.u_lookup.u_pass.
          out_tile_y_lo[8] to u_post_fetch.u_arbiter.tile_valid[2]; 2589 of 52143
          endpoints miss
          fail output_setup/func/ss_100C_1v60: -8.9229 ns, u_post_fetch.u_dir.
          g_set[0].g_way[20].entry_last[4] to scan_out[7]
  OPEN  clocks       13 of 16 items passed; port_skew/func/ss_100C_1v60/clk: 0.61137 ns
  OPEN  routing      3 of 18 items passed; 20811 shorts
  OPEN  lvs          11 of 12 items passed; 798 shorts
  OPEN  drc          3 of 16 items passed (m3.2 4521, m1.2 2340, m2.2 2084)
  SIGNOFF OPEN trg (not signed off): 22 passed; open: routing, antenna, drc,
  lvs, slack, clocks, electrical

=============================== ================================ ================================
figure                          run 015                          run 018
=============================== ================================ ================================
standard cells synthesized      108,255                          98,828
cell area, placed / sign-off    1.529 / 1.640 mm2                1.473 / 1.565 mm2
global-route overflow           52,954 gcell edges               27,315 gcell edges
router violations, flow         121,025                          32,406
shorts, sign-off routing check  76,320                           20,811
DRC markers                     35,745                           9,885
LVS shorts                      1,220                            798
setup, func, ss / tt            -10.309 / -1.166 ns              -8.236 ns / met
recovery, func, ss              -16.589 ns                       -18.223 ns
hold, worst of every corner     -0.443 ns (fill_rsp_data)        +0.028 ns
clock port skew at ss           1.272 ns                         0.611 ns
static IR drop                  error (old feed points)          0.74% vccd1, 0.76% vssd1
power (typical, workload)       361.1 mW                         340.6 mW
throughput per lane             0.657 pixels per cycle           0.657 pixels per cycle
coverage, lines / branches      99.9% / 99.7%                    99.6% / 99.1%
mutants                         27 of 30, 14 of 20               27 of 30, 14 of 20
=============================== ================================ ================================

Own checks
----------

=============================== ============================================
check                           result
=============================== ============================================
floorplan gate                  every miss open with its listed figure:
                                overflow 27,315, east spine cut 191%,
                                lane zone 69.9%, east region 70.6%; the
                                west boundary's bands now pass
floorplan check self-test       passes: a moved lane cell fails
routed-layout gate              open: 32,406 router violations, 1,787
                                antenna nets, -6.642 ns setup (recovery) on
                                the flow's timer; hold passes at +0.028 ns
scan shift and self-test        all nine chains pass; the cut chain fails
scan capture and self-test      pass
four-state check and self-test  pass
clock tree                      open at every corner: 7,733 clk registers
                                more than 278 ps from the mean at ss, up to
                                +2,751 ps in the directory (+4,388 ps in run
                                015); one shift row (ff) now passes
equivalence and self-test       the routed netlist equals the RTL; the
                                changed gate is found
hand-off views and LEF check    built; 307 pin items pass, self-test passes
=============================== ============================================

Diagnosis
---------

Every class that the router leaves still follows from the overflow in the
east spine, where the directory's own wiring needs more tracks than its
region holds (run 017). The worst setup path is the directory's lookup,
from the lookup pass in the lane zone through the directory's compare and
back to the arbiter in one cycle. The recovery miss is one repair buffer on
the core reset's tree into the directory, a buf_1 that drives a detoured
wire of 0.36 pF at 14 ns of slew. The functional-mode miss at ``scan_out[7]``
comes from a directory register at the end of its chain, 4 mm from the
west edge. Hold now passes at every corner, the clock port skew fell by
half, and IR drop passes in the whole run.

Kit update ECO
--------------

``eco_check.py`` on the ECO layout::

  pass  banned_cells: 0 banned cells in the ECO layout (1585 in the frozen one)
  STALE area_growth: standard-cell area 1,565,171.1 to 1,574,744.1 um2, +0.61% against 3.0%
  OPEN  hold_buffers: hold buffers 38,934.8 um2, 2.47% of the cell area against under 2.0% (frozen 1.97%)
  pass  die, core, rows (1723, 0 differ), macros (12, 0 moved), pins (276, 0 changed)

The area growth passes now, and its row in ``signoff/pending`` was removed
after the run (the check reported it as stale, which does not fail it). The
ECO split 117 gates, replaced 1,468 delay cells (1,185 of them needing a
second buffer), added 2,693 buffers and resized 8,489 cells (6,389 of them
down) in setup repair, and added 213 hold buffers. Legalization moved 1,262
cells by more than 12 rows, up to 620 um, and the incremental route rested
with 86,672 violations (more than a million in run 015). On the flow's own
extraction, setup at ss went from -17.076 ns (frozen, kit rules) to -19.586
ns with the updated rules, and to -9.038 ns after the ECO, whose repair
also shortened the reset's worst path.

The ECO's sign-off (``signoff/trg_eco.toml``, the updated extraction rules
and Liberty at each corner, the frozen table on this run's routed DEF) gave
SIGNOFF FAIL with 21 checks passed. The one failed check is parasitics: the
incremental route left one net (``net5731``, a scan-enable branch in the
register sets) in three pieces, so its extraction is partial. That miss and
the open ones are listed in ``signoff/pending`` with this run's figures::

  FAIL  parasitics   0 of 3 items passed
          fail ss_100C_1v60: 1 of 132476 loaded nets have no or partial
          parasitics (unrouted or open?): net5731
  OPEN  frozen       8 of 9 items passed; placement: 591 changes
  OPEN  slack        31 of 42 items passed
  OPEN  routing      2 of 18 items passed; 56724 shorts
  SIGNOFF FAIL trg_eco (not signed off): 21 passed; failed: parasitics;
  open: frozen, routing, antenna, drc, lvs, slack, clocks, electrical

Timing before and after the update, by sign-off at each corner and mode on
its own extraction (the frozen design with the kit's rules, the ECO with the
updated ones). Figures that run through the SRAMs rest on their typical
views and are estimates.

============ ===== ============ ================ ================
check        mode  corner       frozen (ns)      ECO (ns)
============ ===== ============ ================ ================
setup        func  ss_100C_1v60 -8.236 (2,589)   -8.491 (3,474)
setup        func  tt_025C_1v80 +0.275           -1.338 (6)
setup        func  ff_n40C_1v95 +2.142           -0.572 (2)
recovery     func  ss_100C_1v60 -18.223 (799)    -8.817 (1,509)
recovery     func  tt_025C_1v80 -5.327 (78)      -0.846 (48)
recovery     func  ff_n40C_1v95 +0.192           +2.700
hold         func  ss_100C_1v60 +0.124           +0.000
hold         func  tt_025C_1v80 +0.077           -0.188 (18)
hold         func  ff_n40C_1v95 +0.028           -0.097 (15)
setup        shift ss_100C_1v60 +6.773           +6.656
hold         shift ff_n40C_1v95 +0.028           -0.097 (15)
============ ===== ============ ================ ================

Endpoints that miss are in brackets. The ECO's setup misses at tt and ff
are SRAM read data into the side-0 bank registers, whose rerouted wires
carry 0.63 pF, and its hold misses are 18 directory entries whose wires the
incremental route changed. Cell area grew from 1,565,171 to 1,574,744 um2
(+0.61%), power from 340.6 to 349.9 mW, and static IR drop stays under 1%.

Not run
-------

``signoff run --release`` was not run for either configuration: the release
bars allow nothing open, and both verdicts carry open items.
