008 Route, scan shift and equivalence
=====================================

Run 007's placement taken on through the clock tree, routing, fill and the
GDS, then the scan shift simulation and the equivalence proof.

Result
------

===================================== =========================================
figure                                value
===================================== =========================================
after the tree, WNS / TNS (ss)        +0.012 / 0 ns
after the tree, hold (ff)             +0.026 ns
clock tree, clk                       latency 5.58 to 5.98 ns, skew 399 ps
clock tree, pclk                      latency 2.76 to 2.95 ns, skew 191 ps
routed, WNS / TNS (ss)                -0.872 / -155.0 ns (global-route wires)
routed, hold (ff)                     +0.016 ns
router violations                     178,313 after 5 rounds (DRT-9910)
antenna violations                    902 nets
scan shift                            8 of 9 chains pass; chain 6 gives its
                                      stream back 2,337 cycles behind, not
                                      2,345, with 328 wrong bits
equivalence                           no answer (exit 2)
===================================== =========================================

Diagnosis
---------

Routing fails as the global route foretold (run 007). The timing after
routing is read on global-route wires, since extraction refuses a layout
with shorts; with ``-allow_connection_faults`` the slow-corner SDF for the
scan shift was written anyway.

In the scan shift, chain 6 lost eight stages: eight of its flops took their
new bit in the same cycle as the flop before them, which is a hold race on
the scan path under the SDF of a layout with shorts. The previous route
(run 005) passed all nine chains. The cause was not traced further.

The equivalence proof of the RTL against the synthesized netlist, guided by
the synthesis stages, ended without an answer twice: after 3.5 minutes
asking for the reset to be named, and after 24 minutes with both resets
named and the budget used, with about 93,000 compare points open and no
relation found between the registers. A flat synthesis did the same in 10
minutes. The second step (synthesized netlist against the routed one,
register by register) was not reached.

Not checked
-----------

Sign-off timing on extracted parasitics, DRC, LVS and IR drop.
