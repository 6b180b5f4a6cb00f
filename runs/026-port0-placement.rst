026 Port-0 logic of each bank at its own channel
================================================

Every elevation bank has its port-0 pins on the long edge that faces its band,
near the macro's west end (``din0`` 116 to 296 um and ``dout0`` 142 to 530 um
from the west edge), and ``addr0``, ``csb0``, ``web0`` and ``clk0`` on the west
edge within 185 um of that long edge. All of a bank's port-0 nets, about 80,
therefore leave the spine through a channel and run along the 25 um band to the
pins. Run 024 traced the channels' and bands' overflow to these nets, and on
the current netlist (trial r3-m4, 13,224 overflowing gcell edges) the north
band still overflows on 3,431 edges and the north macro row on 1,969 vertical
edges, 1,099 of them between x 3,250 and 3,750 um around the channel between
banks 4 and 5. Both banks of a pair use one channel there, because the placer
gathers each crossbar side's port-0 cells in one place.

This run placed each bank's port-0 logic in fenced regions of its own. The
address, control and write staging stand in a box of 100 by 30 um in the spine
at the mouth of the channel west of the bank. Bank 4 has the lane zone on its
west, so its box stands at the lane zone's margin, and bank 2 stands on the
core edge, so its box takes the west end of the spine. The read registers and
their enable stand in the band over the ``dout0`` pins (the pins' span and 20
um either side, 19 um deep in the north band and 16 um in the south), so that
each stays within the plan's 107 um of its pin for the half-cycle read. The
cells are found by connectivity in the floorplan script: the flops that drive
the bank's port-0 inputs or take ``dout0`` through one gate, and then every
cell of the side whose loads are all among them or on those pins. That gives
79 to 103 cells (1,334 to 1,408 um2 at synthesis) at each mouth and 66 cells
(1,247 to 1,255 um2) in each band. The staging address and the command inputs
serve two or four banks and stay with the side. ``runs/026/port0-placement.patch``
applies to commit bc1fb2a with ``git apply``, and
``runs/026/read-registers-only.patch`` on top of it leaves out the mouth
regions (trial r, seed 1 only).

The trials ran ``make grt`` on the synthesized netlist of trial r3-m4 (commit
74696c8, whose RTL differs from bc1fb2a's only by assertions), with the flow's
thread count at 4. ``runs/022/placer-seed-2.patch`` gives seed 2, and with 3
in place of 2 seed 3. Trial r3-m4 is seed 1 of the unchanged flow. Every
grouped cell lay inside its box (seed 1), every unit stayed on its side, and
the scan flops and chains passed.

Global route
------------

The parts sum the congestion report's excess demand by the x of each gcell
edge (``flow/overflow.py``): west of the lane zone (x under 1,956 um), the
lane zone, and east of it (over 2,795 um). They equal the router's count, but
for trial p on seed 1, where they sum to 38,723.

===== ============================= ==== ======== ===== ===== ====== ======== ======== ======
trial change                        seed overflow west  lane  east   WNS (ns) TNS (ns) hold
                                                        zone                           (ns)
===== ============================= ==== ======== ===== ===== ====== ======== ======== ======
0     unchanged flow (trial r3-m4)  1    13,224   4,660 1,158 7,406  -2.035   -10.9    +0.160
0                                   2    14,723   1,715 762   12,246 -0.737   -21.2    +0.161
0                                   3    17,288   3,924 1,498 11,866 -1.186   -30.2    +0.159
p     port-0 logic at each bank's   1    40,834   5,562 4,216 28,945 -3.170   -330.9   +0.098
p     channel mouth, read registers 2    20,552   3,574 2,164 14,814 -1.059   -57.6    +0.090
p     in its band                   3    25,690   4,826 3,135 17,729 -1.823   -57.6    +0.098
r     read registers in the bands   1    23,010   9,236 610   13,164 -0.451   -13.1    +0.160
      alone
===== ============================= ==== ======== ===== ===== ====== ======== ======== ======

WNS and TNS are at ss on global-route parasitics, hold the worst at ff.

The same excess demand by gcell row, horizontal and vertical edges: south
band (y under 47 um), south macro row (47 to 453 um), spine (453 to 733 um),
north macro row (733 to 1,139 um) and north band.

===== ==== ========== =========== ============== ============= ===========
trial seed south band south row   spine          north row     north band
           H / V      H / V       H / V          H / V         H / V
===== ==== ========== =========== ============== ============= ===========
0     1    7 / 7      203 / 779   5,791 / 406    546 / 1,969   3,431 / 85
0     2    2 / 0      534 / 152   11,660 / 1,166 666 / 255     287 / 1
0     3    1 / 3      322 / 454   9,628 / 716    740 / 1,578   3,756 / 90
p     1    130 / 1    905 / 467   21,811 / 3,430 2,415 / 5,957 3,347 / 260
p     2    345 / 0    506 / 1,062 12,320 / 1,179 808 / 1,338   2,939 / 55
p     3    82 / 0     692 / 1,620 17,087 / 1,956 1,149 / 2,687 383 / 34
r     1    530 / 0    244 / 195   5,699 / 424    1,955 / 3,976 9,342 / 645
===== ==== ========== =========== ============== ============= ===========

The floorplan gate's regions and cuts:

===== ==== ===== ===== ===== ===== ===== ===== ===== ===== ====== ====== ====== =======
trial seed lane  west  east  west  east  west  west  west  east   east   east   placed
           zone  near  near  rest  rest  south spine north south  spine  north  density
===== ==== ===== ===== ===== ===== ===== ===== ===== ===== ====== ====== ====== =======
0     1    74.5% 55.1% 61.4% 56.1% 59.7% 56.7% 41.3% 54.4% 88.7%  166.1% 108.8% 64.7%
0     2    74.9% 63.7% 62.5% 55.0% 59.6% 69.3% 61.8% 46.2% 94.0%  161.4% 82.2%  64.9%
0     3    74.4% 59.9% 61.4% 55.4% 59.5% 64.0% 44.4% 63.7% 89.3%  172.4% 149.9% 64.6%
p     1    74.9% 53.8% 61.8% 56.3% 60.0% 76.0% 50.7% 5.1%  78.7%  194.1% 229.0% 65.0%
p     2    74.7% 50.6% 63.0% 56.9% 60.1% 69.3% 47.1% 51.3% 100.0% 195.2% 134.5% 65.0%
p     3    74.8% 54.8% 64.7% 56.1% 59.7% 74.0% 50.9% 1.0%  98.0%  205.9% 122.2% 64.9%
r     1    74.5% 55.1% 60.0% 56.2% 60.2% 92.0% 38.7% 66.7% 77.3%  152.0% 111.9% 64.8%
===== ==== ===== ===== ===== ===== ===== ===== ===== ===== ====== ====== ====== =======

The regions' limits are 62% in the lane zone and the spine near it and 68%
elsewhere, the cuts' 85%.

What it shows
-------------

The change raised the overflow on every seed, threefold on seed 1 and by 40%
and 49% on seeds 2 and 3, and WNS and TNS with it, so the flow does not keep
it. Where it was aimed it partly worked. On seeds 1 and 3 the west half of the
north band cleared (2 and 63 overflowing edges against 2,105 and 1,496), the
west north cut fell to 5% and 1%, and the nets crossing the middle of the
channel between banks 0 and 1 (y 960 um) fell from 189 to 116 on seed 1. On
seed 2, whose unchanged placement had almost no band overflow, the north band
went from 287 to 2,939.

Three effects outweigh the gain:

* The read data do not take the bank's own channel. Each read register feeds
  the side's rotator, which serves all four banks from one place in the spine,
  so the outputs of bank 0's registers run east along the band and down the
  channel between banks 0 and 1 (31 of 32 on seed 1), and 14 of those of bank
  4, whose margin beside the lane zone is only 24.5 um wide, through the
  channel between banks 4 and 5. Only the writes and addresses follow the plan's
  path.
* The side's shared inputs now reach four mouths spread along the spine. The
  command (slot numbers, window position, read and write flags) and the fill
  beats go to every mouth, and the spine's overflow grew from 6,197 to 25,241
  edges on seed 1, 12,826 to 13,499 on seed 2 and 10,344 to 19,043 on seed 3.
  The global-route guides of crossbar side 0's nets in the spine grew from 230
  to 417 mm on seed 1 and from 279 to 350 mm on seed 2, while those in the
  north band fell from 166 to 74 mm on seed 1 and stayed near 130 mm on seed 2.
  The east spine, already the worst part, took most of it.
* The fenced boxes push other cells into the channels. The boxes stand in the
  spine beside the soft blockages at the channel mouths and take none of their
  area, but the cells inside those blockages rose from 37 and 17 (seeds 1 and
  2) to 184 and 219, most of them the directory's in the east and the APB
  registers' in the west. With the change the soft blockages no longer keep
  the mouths free for wires. In the channel between banks 4 and 5 the
  directory and the prefetcher took the place of side 1's port-0 cells (281 of
  315 cells there on seed 1, where side 1 had all 219 before), and of the 187
  nets across its middle 63 were the prefetcher's and 14 carried bank 4's read
  data. The prefetcher's nets hold 45% of the worst east edges on seed 1, and
  its receive-to-row paths give the worst slack (-3.170 ns).

Trial r shows that the bands cannot take the read registers either. With only
the band regions, the north band overflowed on 9,342 edges (3,431 unchanged)
and the west south cut reached 92%, while the spine stayed as it was (6,123)
and WNS improved to -0.451 ns. Cells in a 16 to 19 um band take the tracks
that the band's wires need.

Hold fell from +0.160 to +0.090 ns at worst with the change, still met. The
worst setup paths of the unchanged flow (the arbiter's slot command to alert
macro 1's address and the fill beats to side 1's staging, -2.035 and -1.186
ns on seeds 1 and 3) moved to the prefetcher (seed 1), the lane post select's
window from side 1's rotation (seed 2) and side 1's staging address from the
fill unit (seed 3).

This placement does not give each bank a channel of its own. The read data
converge on one rotator a side and the command comes from one set of
registers, so the read data still share the channel nearest the rotator, and
the command must run along the spine to every mouth. A rotator split by bank
pair and wider channels beside each pair of banks remain, and neither was
tried.

Checks
------

Only the global route was run. The detailed router, sign-off and any
simulation were not, nor the read-registers-only trial on seeds 2 and 3, nor
mouth boxes of other sizes. The distance of each read register from its own
``dout0`` pin was not measured, only that every register lies in its band box
over the pins. The half-cycle paths from ``dout0`` did not appear among the
failing paths of any trial. The boxes of the banks at the lane zone's margin
and on the core edge were not compared with the nearest channel instead.
