032 Closing repair, clock port and reset trials
===============================================

Trials on run 031's routed database (c1 to c5, the closing stage alone) and
from its placement or floorplan (k1 to k4, m1), four threads each unless
named. Timing is the flow's own after the closing stage, on its extraction
at ss for setup and ff for hold; where sign-off ran (``signoff run --only
slack,electrical,clocks,antenna`` on the trial's final layout) its figures
are named so.

===== ===================================================== ========= ========= =====================
trial change                                                WNS (ns)  TNS (ns)  sign-off
===== ===================================================== ========= ========= =====================
run   the closing stage as committed in 02403c0             -0.470    -15.0     -
031
c1    the repair makes rounds for any gain and its further  -0.096    -1.47     setup -0.071 ns (2
      rounds                                                                    endpoints), recovery
                                                                                and hold met
c2    c1 with area given a lower price                      -0.096    -1.71     -
c3    the router's clock tree repair (slew aim 0.25 ns)     -0.211    -9.09     -
      before the default repair
c4    c3 with c1's rounds                                   -0.470    -15.2     -
c5    a clock buffer beside the clock port, then c1's        -0.125    -0.84     setup -0.100 ns (1
      rounds                                                                    endpoint), recovery
                                                                                and hold met
m1    c5, and each SRAM clock pin on a buffer of its own     -1.030    -377      -
      from its leaf's parent net, from the tree (8 threads)
k1    a clock buffer beside the port inserted behind the     -1.114    -474      -
      tree, from the floorplan, with the closing stage of
      02403c0
k2    glue cells that drive a wide net join the unit of      -0.605    -12.0     -
      that net's cells (the east stage's scan bypass goes
      east), from the floorplan
k3    k2 and k1's port buffer                                -0.553    -28.3     -
k4    k3 with a tree skew limit of 0.25 ns                   -0.553    -28.3     -
===== ===================================================== ========= ========= =====================

c1 is the deciding trial: the repair's default stops when a round gains
little, and its further rounds took the walk pass and the recovery into the
directory from -0.470 and -0.209 ns to within 0.1 ns, at 5 added cells. A
lower price on area (c2) gained nothing more. The router's clock tree repair
(c3, c4) cost setup.

The clock port drove the 2.8 mm wire to the tree's root alone. A buffer
beside the port, inserted on the routed layout before the repair (c5),
takes the port's net off sign-off's electrical list at every corner (468 fF
and 3.52 ns of slew before), and sign-off's setup is then -0.100 ns on one
alert read. Inserted behind the tree instead (k1), the whole layout after it
changes, and the reset recovery and the walk pass came out worse.

Sign-off's electrical list on c5 keeps 170 pins over the slew limit at ss
(the worst 2.77 ns at two of side 1's bank register multiplexers) and 32
over their capacitance (a repair buffer at 440 fF, an arbiter register at
275 fF, and SRAM outputs whose first buffer stands up to 310 um from the
pin where the bands are full: the low FIFO's dout1[1] at 59 fF, the east
alert macro's dout0[7] at 47 fF, against 27.6); clock slew at tt stays at
282 ps on the 33 pins of run 031. An own buffer for each SRAM clock pin
(m1), meant for that leaf, rebuilt the layout from the tree and lost 1 ns of
recovery into the directory. Moving the east reset stage's scan bypass east
(k2) removed that recovery miss but made the reset pin's path to the bypass
miss its one-period bound (-0.605 ns over 45 small repeaters); k3 and k4
gained nothing over it (k4's tree came out with 601 ps of skew against 325).

Kept: c5 (the port buffer and the repair's further rounds, commits f226d35
and cc93f1c). Run 033 is the sign-off of that flow.
