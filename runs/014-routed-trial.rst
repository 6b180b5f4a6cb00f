014 Routed trial and timing-driven placement
============================================

Run 012's layout, with the merged RTL of the revision, taken through the
tree, routing and the final stage, to see what detailed routing makes of
the overflow before the sign-off run. Two placements with timing in view
followed.

Routed
------

===================================== ==============================
figure                                value
===================================== ==============================
cell area by stage, mm2               1.160 synthesized, 1.357 with
                                      scan flops and taps, 1.530
                                      placed, 1.612 after the tree,
                                      1.636 routed
clock buffers                         1,960 (clk) and 675 (pclk)
after the tree, WNS / TNS (ss)        -3.844 / -3,220 ns
routed, WNS / TNS (ss), hold (ff)     -6.242 / -9,000 ns, -0.432 ns
router violations                     90,975 (run 009: 123,175)
antenna violations                    1,353 nets
hold buffers                          3,204 in the last round
===================================== ==============================

The router stopped after three passes, because two starts in a row left
more than 90,000 violations, and so neither antenna repair nor timing
repair ran on its wires. The worst setup paths are the directory lookup's
round trip of run 012, now over detoured wires.

Placement with timing in view
-----------------------------

=========================================== ========= ========== ==========
second placement                            overflow  placed WNS grt WNS
=========================================== ========= ========== ==========
by wire length (as above)                   47,387    -3.192     -5.372
timing-driven, placer's buffering, 40 um    191,085   -0.531     -3.608
strips
timing-driven, no buffering by the placer   52,954    -2.228     -4.384
=========================================== ========= ========== ==========

With its own buffering the timing-driven placer again piled its buffers,
which no region holds, into the open strips, even at 40 um. Weighting nets
by timing without that buffering gave 1 ns of slack for 12% more overflow,
and the flow keeps it.
