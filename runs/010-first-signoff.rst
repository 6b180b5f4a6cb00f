010 First whole sign-off
========================

``make signoff`` from a clean checkout of commit 04b6daa (the frozen RTL of
run 009 with the flow of that commit): synthesis through the GDS, the whole
sign-off in both modes at the three corners, then the project's own checks.
The flow's figures equal run 009's, so the flow repeats exactly. The flow
took about 11 minutes and the sign-off 62 minutes, 51 of them in DRC.

Sign-off
--------

The verdict was SIGNOFF FAIL, with 21 checks passed, 8 failed, mutants open
and 4 not applicable.

::

  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  FAIL  slack        41 of 42 items passed
          fail setup/func/ss_100C_1v60: -0.55875 ns (at least 0),
          u_post_fetch.u_xbar.u_select.posts[512]$_DFFE_PP_/Q to
          g_lane[6].u_lane.bottom_round8$_DFF_P_/D; 29 of 48018 endpoints miss,
          by 2.065 ns in all
  FAIL  crossings    9 of 10 items passed
          fail other/rst_n: rst_n, presetn: matches no crossing that an earlier
          entry has not taken
  FAIL  routing      3 of 19 items passed
  FAIL  drc          3 of 18 items passed
          fail rule/m3.2: 14127 of 'm3.2 : min. m3 spacing : 0.3um'
          fail rule/m1.2: 10003 of 'm1.2 : min. m1 spacing : 0.14um'
  FAIL  lvs          8 of 12 items passed
          fail shorts: 1029 shorts
  OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught
  figures: synth_cells=1.0284e+05 die_area_um2=5.6465e+06
  cell_area_um2=1.4556e+06 power_mw=351.16 setup_slack_ns=-0.55875
  hold_slack_ns=0.005967

=============================== ========================================
figure                          value
=============================== ========================================
setup, func, ss / tt / ff       -0.559 / +1.955 / +2.609 ns
hold, func, ss / tt / ff        +0.083 / +0.017 / +0.006 ns
setup, shift, ss                +7.093 ns
static IR drop, vccd1 / vssd1   0.95% / 0.98% (limit 3%)
power (typical, workload)       351.2 mW with the SRAMs as specified
cell area                       1.456 mm2 placed and routed
=============================== ========================================

Diagnosis and fixes
-------------------

Routing, antenna, DRC, LVS and electrical all fail for one cause, the
global-route overflow of runs 007 and 009: the router leaves shorts and
spacing faults in the spine and the lane zone, the antenna repair does not
run, and nets detoured round the congestion miss the slew limit. Setup at
the slow corner misses on 29 endpoints from the lane post select to the
lanes, which cross the same congested area. Hold passes at every corner
once extracted, against the flow's own -0.023 ns on estimated wires.

The crossings failure was a configuration fault: an entry for the reset
pins in the shift mode matched nothing, because sign-off searches no
crossings in a mode that only shifts. The entry was removed, and
``signoff run --only crossings`` on the same layout then passed 9 of 9.

The record check failed because no ``runs/signoff.csv`` exists. It is left
until the layout routes, since figures of a layout with shorts are not
worth holding.

Own checks
----------

The floorplan gate and the routed-layout gate reported every miss as open
with its listed figure. The scan shift passed all nine chains, with each
stream back exactly as many cycles later as the chain has flops. The scan
capture passed: 316 reset and set nets stayed high through load, capture
and unload, and every unload matched the captured state. The four-state
check passed with no control output unknown in 1,612 ``clk`` and 746
``pclk`` edge samples. The clock tree check, on sign-off's extracted wires,
passed 35 of 36 items. Every SRAM clock pin lies within 409 ps of its
clock's register mean at every corner, and 51 of 20,004 ``clk`` registers lie
more than 3% of the period from the mean at the slow corner (the farthest
-352 ps), which stands open.
