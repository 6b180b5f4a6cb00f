025 Revision 3's netlist at global route
========================================

With the revision's RTL in place (one compare port a set with kept results,
the slot state table, the lookup registered at both ends, word-serial
register sets, resets only where a known state is needed), this run placed
and globally routed the new netlist to judge it against run 024's
stand-ins, and tried four placement changes on it. Every trial is judged at
the floorplan gate from a build folder of its own, with four threads.

Trials a to f are commit fc158cf (the revision's RTL and the scan chain
ends) with the setting named. Trial g is commit 74696c8, which keeps the
bands of trial b and adds the core reset's regional stages.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - seed
     - overflow
     - west
     - lane zone
     - east
     - spine H
     - north band H
     - north row V
     - east spine cut
     - placed density
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - a
     - the flow as run 024 kept it
     - 1
     - 11,608
     - 2,682
     - 1,179
     - 7,747
     - 6,675
     - 2,093
     - 235
     - 160%
     - 64.6%
     - -1.790
     - -56.0
     - +0.073
   * - b
     - bank bands 25 um, alert bands 20 um (15 um in a)
     - 1
     - 11,323
     - 1,178
     - 946
     - 9,199
     - 7,354
     - 1,107
     - 1,198
     - 147%
     - 64.5%
     - -1.912
     - -222
     - +0.162
   * - c
     - as b
     - 2
     - 18,905
     - 1,992
     - 1,257
     - 15,656
     - 9,810
     - 2,858
     - 2,838
     - 145%
     - 64.6%
     - -4.916
     - -328
     - +0.149
   * - d
     - the prefetcher's walk pass in the east region
     - 1
     - 24,300
     - 8,164
     - 955
     - 15,181
     - 8,171
     - 4,853
     - 5,322
     - 156%
     - 64.4%
     - -1.921
     - -32.5
     - +0.159
   * - e
     - as b, the directory in the west region
     - 1
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - f
     - as b, the directory's sets in regions of their own along the east spine (run 019's trial a)
     - 1
     - 24,667
     - 4,835
     - 587
     - 19,245
     - 9,513
     - 9,097
     - 3,364
     - 134%
     - 64.6%
     - -2.174
     - -270
     - +0.138
   * - g
     - commit 74696c8: bands as b, regional reset stages
     - 1
     - 13,224
     - 4,660
     - 1,158
     - 7,406
     - 5,791
     - 3,431
     - 1,969
     - 166%
     - 64.7%
     - -2.035
     - -10.9
     - +0.160

Overflow by part is ``flow/overflow.py``'s (west of x 1,956 um, the lane
zone, east of x 2,795 um). Spine H, north band H and row V sum the
congestion report's horizontal excess in the spine, horizontal excess in
the north band and vertical excess in the north macro row, whose only
routing room is the channels. Trial e stopped in placement: the west region
would have held 103.6% of its rows (GPL-0301).

Synthesis
---------

The revision's netlist (commit 74696c8) has 97,104 cells and 1.175 mm2 of
cell area, against run 018's 98,828 and 1.190 mm2. Placed, it needs 1.463
mm2 (run 018: 1.473), 64.7% of the core less macros and keep-outs.

======================== ========= ========= ========
unit                     run 018   run 025   plan
======================== ========= ========= ========
directory                25,582    19,378    22,000
prefetcher               13,835    12,285
lookup                   5,514     7,021
slot state table         -         1,285
crossbar                 12,372    12,760
arbiter                  2,852     2,868
fill unit                1,294     1,248
lanes                    15,841    16,694
row mapper               6,364     6,272
APB registers            3,253     6,634
register set store       -         3,775
crossings                3,773     488
frame sequencer          2,021     844
output packer            1,794     1,669
group walk               1,606     1,643
lane tags                1,041     1,074
row link                 1,121     985
total                    98,828    97,104    99,000
======================== ========= ========= ========

The directory lost 6,204 cells with its lane compare port and its bad bits.
The register sets grew from 9,047 to 11,741 cells (152,131 to 171,422 um2),
because each head now keeps a committed word file on the ``pclk`` side and
the core a receive buffer, as the revision asks.

The bench on this RTL (``make bench``) gives 0.661 pixels per cycle per
lane over any 32 rows of the workload run, against run 018's 0.657. In its
92,977 cycles the lane lookup took the compare port 31,367 times and reused
its kept result 45,443 times, and the walk took it 28,828 times and reused
10,031 times, so the port was busy on 65% of cycles. The walk led the
lanes by 63 groups at least and 1,881 on average.

What the trials show
--------------------

The revision's netlist places like run 024's stand-ins (9,593 to 15,840
overflowing edges there, 11,323 to 18,905 here), and most of its overflow
is again in the east: horizontally in the spine between x 3,000 and 4,000
um, and in the bands and the channels. A vertical line through the east
spine at x 3,375 um in trial b is crossed by 778 nets, 391 of them the
directory's own and 273 side 1's. The directory spreads from x 3,297 to
4,390 um (10th to 90th percentile of its cells), and its own nets (the
key's and the write data's fan-out to the 128 entries, and each set's match
and spare logic) cross every line through it, 450 to 530 of them, against
about 930 met1 and met3 tracks across the spine. Its sets in regions of their
own (trial f) raised the overflow, as run 019 found with two ports: the
east spine's horizontal excess grew from 7,354 to 9,513 and the north
band's from 1,107 to 9,097, which was not traced further.

Bands of 25 um in place of 15 took the west's north band from 2,093 to
1,107 overflowing edges on seed 1 (trial b), where the banks' port-0 nets
run along it to their pins, but seed 2 and trial g brought it back to 2,858
and 3,431: the band's load depends on which channel the placer sends each
bank's port-0 nets through, which the next run addresses. The walk pass
east of the lane zone (trial d) took the lane zone from 74.5% to 64.4% but
doubled the overflow, because the pass's rows and geometry come from the
west and its 160 nets to the prefetcher then run through the east spine
beside the directory. The directory does not fit the west region
(trial e).

Timing at global route moves with the placement. The worst paths of
trials a to f are the walk's handshake from the prefetcher to its pass
across the east boundary (-1.912 ns in trial b), the directory's compare to
its pass registers and the fill unit's tile end into the entries, and a
recovery path of the core reset, 39 buffers over 5.0 mm for 1.1 mm of
distance (-0.970 ns). With the regional reset stages (trial g) no recovery
path fails, and TNS falls to -10.9 ns. Its worst paths are the command
flight from the arbiter to side 0 (-2.035 ns) and the fill beats to the
sides (-1.488 ns), both long routes detoured round the congested spine.

Kept
----

The 25 um bands (commit aef69ac) and the regional reset stages (commit
74696c8). The walk pass stays in the lane zone and the directory in the
east region.

Not run
-------

The clock tree, detailed routing and sign-off on any trial, seeds 2 and 3
of trials a, d, f and g, and trial e past placement. The gate's WNS bound
(within 0.2 ns of zero at placement) is not met by any trial.
