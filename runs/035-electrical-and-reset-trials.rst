035 Electrical, clock leaf, reset and scan trials
==================================================

Trials after run 034, whose sign-off failed only on the electrical limits
(204 slew pins over 1.2 ns at ss, 40 capacitance pins) and one clock leaf
(276 ps at tt). Each trial ran the flow at eight threads on a copy of run
034's stages, from the stage named; sign-off figures come from ``signoff run
signoff/trg.toml --only slack,electrical,clocks`` on the trial's final
layout. Flow figures are the closing stage's own.

Causes found
------------

* Most slew misses sit on nets that the detailed router took round the
  crowded bands, two to three times their global-route length (a fill
  half-beat net of 1 mm span ran 3.3 mm). Routing's repair had buffered
  them to the limit on global routes, with nothing in hand.
* The SRAM outputs may drive 27.6 fF, about 100 um of wire, and their first
  buffers stood up to 340 um away: the placer had filled the rows in front
  of the pins, and over the alert macros there were no rows at all, since
  a 20 um band left none beyond the 10 um keep-out.
* The closing repair weighs the limits against setup and total slack, and
  undid each round that mended them (run 034: 264 pins at or over a limit
  before and after; one round reached 62 and lost 1.7 ns of setup).
* The east reset stage's scan bypass was placed in the west region (its
  glue cell followed its two port inputs), so the stage's output ran 0.8 mm
  west and back through some 40 repeaters to the directory. Every change of
  placement or tree moved that recovery path by up to 5 ns (trials fa, fb).
  Moved east, the bypass put ``rst_n`` under its one-period bound on a path
  that is blocked in the functional mode (run 032, trial k2).
* Chains 1 and 2 failed the shift simulation because the final stage wrote
  its delay file without wires: the extraction reaches the timer only as a
  SPEF read back. Without wire delays the loaded free clock branches came
  out earlier than the light gated ones, by 0.65 ns, and four scan stages
  raced. With the extraction read back every chain passes.

Trials
------

===== ====================================================== ============ ======================================
trial change (from)                                          flow close   sign-off
===== ====================================================== ============ ======================================
fc    a slew and load pass before the closing repair (run    -2.291 ns    not run (stopped)
      034's routed layout)                                   before the
                                                             repair
fa    each SRAM clock pin over 300 um from its leaf on a     -0.937 ns    not run (stopped): recovery into the
      buffer of its own, at the tree (run 034's placement)   at start     directory -1.365 ns at routing
fb    fa, and rows kept free of global placement in front   -4.792 ns    not run (stopped): recovery -5.06 ns
      of each SRAM edge's outputs (floorplan)                at start     at routing
t1    the far SRAM clock pins on their own buffers in the    -0.201 ns    not run (stopped)
      closing stage (run 034's routed layout)                after 5
                                                             rounds
t2    fb's output rows, the reset bypasses in their stage's  +0.032 ns,   setup and recovery pass; 14 slew pins
      region, the reset ports bounded only to the            12 limit     (1.24 ns), 12 capacitance pins (alert
      synchronizers, t1's clock pins (floorplan)             pins         outputs, no rows over them); clocks
                                                                          pass
t3    t2 with a 25 um band over the alert macros             -0.378 ns,   setup -0.302 ns; 139 slew pins, 8
      (floorplan)                                            210 limit    capacitance pins
                                                             pins
t4    t3 with 20% of each limit in hand in routing's repair  -0.327 ns,   setup -0.034 ns (5 endpoints); 2 slew
      (routing)                                              0 limit pins pins (the clock root's input, 1.26 ns),
                                                                          1 capacitance pin (28.1 fF); clock slew
                                                                          266 ps at tt on one leaf with an alert
                                                                          clock pin 480 um away
===== ====================================================== ============ ======================================

The ECO's gate split was tried on run 034's frozen layout (trial fe):
o2111ai as o211ai and nand2b keeps every split gate in its place (0 moved
cells beyond the hold buffers, against 89), and a repair on the routed
ECO layout with the frozen cells locked gained nothing (setup -0.818 ns by
the flow's extraction in every round), so it was not kept.

Recovery from the east reset stage, the path that each trial of runs 032
and 035 moved by up to 5 ns, read +0.921 ns at sign-off in t2, +0.196 ns in
t4 and +0.220 ns in t5 (+0.037 ns in run 034); hold read +0.070, +0.044 and
+0.044 ns. Trial t5, the closing stage of t4 with the clock pins beyond 300
um, the clock port's repeater and 10% limit margins in the repair, passes
every electrical item at sign-off and reads setup -0.039 ns on 4 endpoints
of the prefetcher's split stage and clock slew 159 ps at tt on 27 pins of
one leaf there. Its flow rebuilt every stage from the floorplan at eight
threads and gave place and tree databases identical to t3's.

Kept
----

The output rows, the 25 um alert band, the bypass assignment, the reset
bound, routing's 20% margins, the clock pins on their own buffers beyond
300 um, the clock port's repeater beyond 1.5 mm, 10% limit margins in the
closing repair, the delay file on extracted wires and the ECO's gate split.
Run 036 is the sign-off of that flow.
