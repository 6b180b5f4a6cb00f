005 First detailed route
========================

The flow of run 003's settings (synthesis margin 1.0 ns, placement at 0.8),
with the RTL of the moment (98,499 cells), taken on through the clock tree,
repair on global routes and detailed routing, with the global route allowed
to overflow so that the detailed router shows where the layout fails.

Result
------

===================================== ==============================
figure                                value
===================================== ==============================
placed WNS / TNS (ss)                 -1.211 / -2,280 ns
after the tree, WNS (ss) / hold (ff)  +0.635 / +0.050 ns
clock tree                            latency 7.1 to 7.3 ns, 25 levels, 3,053 buffers, skew 144 ps
hold buffers after the tree           4,369
global-route overflow                 100,252 gcell edges
routed, WNS / TNS (ss)                -0.660 / -46.6 ns (global-route wires)
routed, hold (ff)                     +0.035 ns
router violations                     133,226 after 6 rounds
antenna violations                    805 nets
===================================== ==============================

The router stopped on its own (DRT-9910, DRT-9976): the count fell from
174,000 to 133,000 over 14 passes and then stayed, mostly shorts on met1 to
met3 in the spine and the channels, where the global route had overflowed.

Diagnosis
---------

The detailed router confirms the global route: the spine has too few
east-west tracks for the placed netlist. Of the 11.1 m of global-route wire,
59% lies on nets that repair buffered, which are the long ones.

The clock tree was 7.1 ns deep, with 25 levels from the west edge to sinks
4.7 mm away. With 5% derates, far branches differ by several hundred ps
early against late, which is what most of the 7,618 hold misses after the
tree came from. Larger buffers and clusters (clkbuf_8 and clkbuf_16, 24
sinks, skew bound 0.4 ns) took it to 5.1 to 5.5 ns for the next run.

Not checked
-----------

Sign-off timing on extracted parasitics, DRC, LVS and IR drop were not run:
the layout does not route.
