Kit update ECO
==============

The kit update arrives after the frozen design is signed off. It bans the
``dlygate4sd`` and ``dlymetal6s`` delay cells and every ``a2111`` and
``o2111`` cell, and it raises the wire capacitance per unit length by 12% on
li1 to met3 and by 8% on met4 and met5, with resistance unchanged. The block
absorbs it by an ECO on the frozen routed layout. The RTL, the constraints and
the frozen flow's scripts stay as they are, so ``make`` rebuilds the frozen
database first and the ECO starts from it. No RTL or test change is needed,
so ``eco/`` holds no patch.

Updated kit
-----------

``make kit-update`` applies the update to a copy of the kit in
``build/kit_update`` (make variable ``KIT_UPDATE``). The ECO reads these files
from it, named in ``flow/settings/eco.tcl`` and in the ``[vars]`` and
``[[corner]]`` entries of ``signoff/trg_eco.toml``.

=============================================== ====================================================
file                                            use
=============================================== ====================================================
``rules.openrcx.sky130A.{max,nom,min}.calibre`` extraction at the slow, typical and fast corners
``setRC.tcl``                                   wire estimates of new and changed nets during repair
``sky130_fd_sc_hd__*.lib`` at the three corners   Liberty with the banned cells marked ``dont_use``
``dont_use.tcl``                                the banned cells' patterns, barred from repair
``done``                                        stamp that make waits for
=============================================== ====================================================

Stage
-----

The stage is ``flow/eco.tcl`` with ``flow/settings/eco.tcl``, run by
``make eco``. It reads ``final.odb`` of the frozen flow and writes
``eco.odb`` and ``eco/trg.def``, ``trg.v``, ``trg.sdf`` and ``trg.gds``.
``flow/eco_rc.tcl`` extracts a layout at each corner in a session of its own
and reports its timing, because extraction drops the router's patches and
must never run in a session that writes a layout back. It runs three times:

========== ================ ============== ==========================================
folder     layout           rules          use
========== ================ ============== ==========================================
frozen     ``final.odb``    kit            the frozen design's figures before the update
start      ``final.odb``    updated        the ECO's starting parasitics
after      ``eco.odb``      updated        the result
========== ================ ============== ==========================================

The ECO takes these steps in one session.

1. The frozen layout is loaded with the updated Liberty and layer values,
   the start parasitics are read for the slow and fast corners, and the
   banned cells are barred.
2. Fill is removed and an incremental global route is opened, so that only
   nets whose cells change are routed again.
3. Each ``a2111`` and ``o2111`` gate is split into two allowed gates, as
   in the table below. The first gate takes the banned cell's name and
   place, so the frozen placement check sees a resized cell. Of the three
   symmetric inputs ``B1``, ``C1`` and ``D1``, the one with the least setup
   slack goes to the second gate, which is the shorter path.
4. Each delay cell takes, in its own name and place, the smallest of
   ``buf_1``, ``clkdlybuf4s15_1``, ``clkdlybuf4s25_1`` and
   ``clkdlybuf4s50_1`` that keeps the hold slack through it at 0.35 ns or
   more on the updated wires, tried from the smallest up. The margin covers
   the difference between the stage's timer and sign-off once the nets are
   routed again (0.33 ns at an SRAM's write enable in the first ECO of run
   021, which kept 0.05 ns). Most delay cells
   hold far more slack than their own delay (in run 018 a median of 0.69 ns
   through the ``dlygate4sd3_1`` cells, and at least 0.29 ns), because the
   layout's later repairs lengthened the paths that hold repair had padded.
   A cell that no candidate serves becomes a clock delay buffer of at least
   its own delay at the fast corner, with a second one in front of it where
   one is not enough. Where the chosen buffer is wider than the delay cell
   and the site beside it is taken, the delay cell becomes ``buf_1`` in its
   place and the chosen buffer goes in front of it as a new cell.
5. The new gates join the placement region that they stand in. Setup and
   then hold are repaired with the banned cells barred. The clock tree is
   kept, and no cell of the frozen layout is moved by the repair. A new
   cell that belongs to no region is put by the repair into the open strips
   beside the lane zone, which on run 020's layout moved 91 split
   gates by up to 1.8 mm.
6. Every cell of the frozen layout goes back to its place and is set
   ``LOCKED``. A cell that the repair sized up keeps its new size where the
   sites beside it are free, and otherwise takes its frozen size again.
   Each new cell takes the free site nearest to its place, within six rows
   and 30 um along the row and inside its own region, and the placement is
   legalized. The cells are then set ``PLACED`` again. Only new cells move.
7. The wires of every net on a new, resized or moved cell are removed.
   The incremental global route is closed, antennas are repaired on the
   global routes, and the detailed router routes the open nets. Rounds of
   antenna repair and detailed routing follow while antenna violations
   remain. Nets that the router's report names as open lose their wires
   and are routed again, for up to two rounds.
8. Fill is placed, the supply pins are connected, and the database, DEF
   and netlist are written before the slow corner's SDF is extracted.

``reports/eco.split.txt`` lists each split gate with its short input, and
``reports/eco.changes.txt`` lists every added, resized and moved cell. No
cell of the frozen layout moves, so the ``[frozen]`` table has no
exceptions. Before these rules four delay cells (run 036) and, in a trial,
43 cells that the repair had sized up were legalized away from their places
(run 037, trials e1 and e1b).

Cell mapping
------------

The first gate takes the banned cell's drive where it is no wider than the
banned cell or the sites beside it are free, and otherwise the next smaller
drive, down to 1, so it keeps the banned cell's place. The second takes the
banned cell's drive, or drive 1 for a drive of 0. A second gate at drive 2
or more loaded the frozen gates that drive it and lost 0.45 ns of setup at
ss (run 037, trial e3). For ``o2111ai`` the first gate inverts and its
output enters the second gate's inverted input (``A_N``); ``o211a`` in its
place grew by a site, and 89 such gates moved in run 034's ECO.

============ ============== ============= =========================================
banned       first gate     second gate   function
============ ============== ============= =========================================
``a2111o``   ``a211o``      ``or2``       ``X = (A1 & A2) | B1 | C1 | D1``
``a2111oi``  ``a211o``      ``nor2``      ``Y = !((A1 & A2) | B1 | C1 | D1)``
``o2111a``   ``o211a``      ``and2``      ``X = (A1 | A2) & B1 & C1 & D1``
``o2111ai``  ``o211ai``     ``nand2b``    ``Y = !((A1 | A2) & B1 & C1 & D1)``
============ ============== ============= =========================================

The chains for the delay cells that no smaller candidate serves are compared
at the fast corner (ff_n40C_1v95) with 0.05 ns of input slew and 5 fF of
load, the table entries nearest to a hold path's typical case.

==================== ========================================= ================== ==================
banned               replacement                               delay, rise/fall   replacement delay
==================== ========================================= ================== ==================
``dlygate4sd1_1``    ``clkdlybuf4s25_1``                       0.133/0.156 ns     0.169/0.171 ns
``dlygate4sd2_1``    ``clkdlybuf4s25_1``                       0.144/0.168 ns     0.169/0.171 ns
``dlygate4sd3_1``    ``clkdlybuf4s50_1``, ``clkdlybuf4s15_1``  0.381/0.374 ns     0.446/0.419 ns
``dlymetal6s2s_1``   ``clkdlybuf4s15_1``                       0.075/0.096 ns     0.124/0.131 ns
``dlymetal6s4s_1``   ``clkdlybuf4s25_1``                       0.127/0.167 ns     0.169/0.171 ns
``dlymetal6s6s_1``   ``clkdlybuf4s50_1``                       0.170/0.233 ns     0.323/0.288 ns
==================== ========================================= ================== ==================

``checks/eco/mapping_check.py`` proves each split against the Liberty
functions over all 32 input patterns, with each symmetric input on the short
path, and compares each replacement's delay with the banned cell's. The
table above is its output.

Checks
------

``make eco-checks`` runs the mapping check and ``checks/eco/eco_check.py``,
which reads the frozen and the ECO DEF and prints a figure and a verdict for
each item. Any failed item or an input that cannot be read gives exit 1.

================= ===============================================================================
item              rule
================= ===============================================================================
``banned_cells``  no instance of a banned cell
``area_growth``   standard-cell area (fill, decap, taps and macros excluded) grows by at most 3%
``hold_buffers``  hold buffers take under 2% of the standard-cell area
``die``           the die area is unchanged
``core``          the box of the rows is unchanged
``rows``          every row is unchanged
``macros``        every macro keeps its master, place and orientation, and none is added
``pins``          every pin keeps its layer, shape and place, and so its side, and none is added
================= ===============================================================================

Hold buffers are the cells that the repair names ``hold``, the ECO's second
delay cells (``eco_delay_``) and every delay cell, wherever it stands.

``make eco-checks-selftest`` writes a small frozen layout, a sound ECO of it,
one that breaks every item and one cut off before its pins
(``tests/cases/eco/make_cases.py``). The sound one must pass, the broken one
must fail all eight items, and the cut one must fail to be read. The mapping
check must fail both wrong entries of ``tests/cases/eco/wrong_mapping.tcl``.

Sign-off
--------

``make signoff-eco`` runs sign-off on ``signoff/trg_eco.toml``, which
includes the same limits as the frozen design
(``signoff/trg_eco.limits.toml``) and the feed points of the ECO layout's
own grid. It repeats
the frozen design's modes, macros, scan entries, allowed unread inputs,
crossings and SRAM pin entries, names the updated rules and Liberty for each
locked corner, and reads the ECO's DEF and GDS. Equivalence is checked
against the frozen synthesized netlist, since the ECO changes no function.

The ``[frozen]`` table starts from the frozen routed DEF and keeps the
outline, the placement, the pins, their order, the ports, and met5 and via4,
where the power grid's upper straps lie. ``make signoff`` builds the frozen
design, runs its sign-off and own checks, then the ECO, its sign-off and its
own checks.

Results
-------

The stage was tried on the routed layout of run 010, which does not route
clean, with ``make eco`` and ``ECO_ROUTE_TIME_LIMIT=300``. Its figures show
what the ECO changes rather than a closed layout. Timing is the flow's own,
on parasitics extracted at the slow and fast corners by ``flow/eco_rc.tcl``.
Setup is worst at the slow corner (ss_100C_1v60) and hold at the fast corner
(ff_n40C_1v95).

====================== ================== ==================== ========================
figure                 frozen, kit rules  frozen, updated      ECO, updated
====================== ================== ==================== ========================
setup WNS              -0.579 ns          -0.809 ns            -0.562 ns
setup TNS              -6.24 ns           -198.4 ns            -141.6 ns
hold WNS               +0.041 ns          +0.037 ns            +0.044 ns
banned cells           470                470                  0
standard-cell area     1,455,565 um2      1,455,565 um2        1,460,875 um2 (+0.36%)
hold buffers           0.73% of area      0.73% of area        0.91% of area
router violations      123,175            -                    112,693
antenna nets           853                -                    77
====================== ================== ==================== ========================

The update alone costs 230 ps of setup slack on the wire-dominated paths and
spreads the setup misses to 1,192 endpoints (29 in run 010's sign-off). The
ECO split 119 gates, replaced 351 delay cells (154 of them needing a second
buffer), resized 15 cells and added 236 hold buffers. Setup repair stopped
at -0.558 ns on the start parasitics, because the worst paths were already
failing in the frozen layout and sizing gains nothing on them. 2,122 nets
were routed again. The ECO's own checks pass on this layout.

The stage ran for 18 minutes on four threads with a peak of 4.1 GB, of which
the three detailed routing passes took 16 minutes because the frozen
layout's own violations keep the router busy until its time limit. Each
extraction run took 30 seconds and 2.4 GB.

On the layout of run 015
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` of run 015 built the frozen layout on the revised
floorplan and then the ECO on it. The first attempt stopped in legalization
(DPL-0038, 4,269 sites short), because the ECO's new cells belonged to no
placement region and every row of the core lies in one. With the new cells
joining the region they stand in, the stage ran to its GDS. Timing is the
flow's own on its extraction, which reads the router's shorts as drawn.

====================== ================== ==================== ========================
figure                 frozen, kit rules  frozen, updated      ECO, updated
====================== ================== ==================== ========================
setup WNS              -15.645 ns         -17.704 ns           -54.174 ns
setup TNS              -19,908 ns         -23,957 ns           -86,993 ns
hold WNS               +0.067 ns          +0.065 ns            +0.086 ns
banned cells           1,742              1,742                0
standard-cell area     1,639,848 um2      1,639,848 um2        1,689,844 um2 (+3.05%)
hold buffers           1.95% of area      1.95% of area        2.40% of area
router violations      121,025            -                    1,018,349
antenna nets           1,265              -                    198
====================== ================== ==================== ========================

The ECO split 131 gates, replaced the delay cells, resized 12,996 cells and
added 5,926, and legalization moved 5,850 cells, some by up to 1.5 mm,
because the regions beside the lane zone stand above 70% and leave no free
site near the grown cells. The router rested with more than a million
violations. The ECO's own checks find no banned cell and every outline,
row, macro and pin unchanged, but the area growth (+3.05%) and the hold
buffers (2.40%) miss their limits; both are listed in ``signoff/pending``.
The figures show that the ECO cannot be judged on a frozen layout that does
not route.

On the layout of run 018
~~~~~~~~~~~~~~~~~~~~~~~~

Run 018 built the frozen layout with data slew held to 1.2 ns and wire
priced in synthesis, which took the frozen layout's router violations from
121,025 to 32,406, and then ran the ECO on it.

====================== ================== ==================== ========================
figure                 frozen, kit rules  frozen, updated      ECO, updated
====================== ================== ==================== ========================
setup WNS              -17.076 ns         -19.586 ns           -9.038 ns
setup TNS              -7,606 ns          -9,859 ns            -14,178 ns
hold WNS               +0.050 ns          +0.042 ns            +0.035 ns
banned cells           1,585              1,585                0
standard-cell area     1,565,171 um2      1,565,171 um2        1,574,744 um2 (+0.61%)
hold buffers           1.97% of area      1.97% of area        2.47% of area
router violations      32,406             -                    86,672
antenna nets           1,787              -                    218
====================== ================== ==================== ========================

The ECO split 117 gates, replaced 1,468 delay cells (1,185 of them needing
a second buffer), added 2,693 buffers and resized 8,489 cells (6,389 down)
in setup repair, and added 213 hold buffers. The worst setup path of the
frozen layout with the updated rules is the core reset's recovery into the
directory, which the repair shortened. Legalization still moved 1,262 cells
by more than 12 rows, up to 620 um, and the incremental route rested with
86,672 violations. The area growth now passes; the hold buffers miss,
because the frozen layout's own hold repair already takes 1.97% and the
delay cells' replacements add half a point. The ECO's sign-off figures at
each corner and mode, before and after, are in run 018's record.

On the layout of run 018, ECO of run 021
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 021 ran the stage again on run 018's frozen layout, with the delay cells
shrunk by their hold slack, the new cells placed on free sites near their
places and the open nets routed again.

====================== ================== ==================== ========================
figure                 frozen, kit rules  frozen, updated      ECO, updated
====================== ================== ==================== ========================
setup WNS              -17.076 ns         -19.586 ns           -6.209 ns
setup TNS              -7,606 ns          -9,859 ns            -8,607 ns
hold WNS               +0.050 ns          +0.042 ns            +0.033 ns
banned cells           1,585              1,585                0
standard-cell area     1,565,171 um2      1,565,171 um2        1,568,250 um2 (+0.20%)
hold buffers           1.97% of area      1.97% of area        1.92% of area
router violations      32,406             -                    21,865
antenna nets           1,787              -                    189
====================== ================== ==================== ========================

The ECO split 117 gates. Of the 1,468 delay cells, 569 became ``buf_1``,
123 ``clkdlybuf4s15_1``, 83 ``clkdlybuf4s25_1`` and 431 ``clkdlybuf4s50_1``,
and 262 needed the two-cell chain. It added 381 cells, resized 1,630 and
moved 183, and 493 of the 592 new and grown cells found a free site near
their places. 3,681 nets were routed again (23,243 in run 018's ECO). The
antenna and open-net rounds went on routing the whole layout, and the router
rested with fewer violations than the frozen layout's. Three nets stayed
open (``net5731``, ``net5854`` and ``net5948``, scan-enable branches of the
register sets in the congested west spine) after two rounds of routing open
nets again, because each round opens others there.

The first ECO of run 021 kept 0.05 ns of hold slack when it shrank a delay
cell. It made 1,313 of them ``buf_1``, with hold buffers at 1.54% of the
area, but sign-off then read -0.28 ns of hold at ss on bank 2's write enable
behind three such cells, where the stage's own timer read +0.03 ns after
routing. The margin is 0.35 ns since.

On Revision 3's layouts, runs 034, 036, 038 and 040 ran the ECO on their
frozen layouts. Runs 038 and 040 are frozen layouts that ``trg`` signs off,
and run 040's, with the crossings mend, is the current one.

Revision 3's frozen layouts route with no router violation. Timing is the
flow's own, on ``flow/eco_rc.tcl``'s extractions; sign-off's figures on the
updated rules are in each run's record.

====================== ======================= ======================= ========================
figure                 run 038, frozen         run 040, frozen         run 040, ECO
====================== ======================= ======================= ========================
setup WNS, kit rules   -0.112 ns               -0.177 ns               -
setup WNS, updated     -0.420 ns (-2.312 ns    -0.780 ns               -1.219 ns
                       after the ECO)
setup TNS, updated     -10.4 ns (-761.3 ns     -55.7 ns                -106.8 ns
                       after the ECO)
hold WNS, updated      +0.045 ns               +0.083 ns               +0.083 ns
banned cells           328                     641                     0
standard-cell area     1,513,664 um2           1,523,785 um2           1,524,926 um2 (+0.07%)
hold buffers           0.50% of area           0.85% of area           0.86% of area
frozen cells moved     0 after the ECO         -                       0
sign-off setup at ss   +0.129 ns (kit rules),  +0.008 ns (kit rules)   -0.834 ns
                       -1.957 ns after the ECO
====================== ======================= ======================= ========================

In run 040 the ECO split 221 gates and replaced 420 delay cells, 58 of them
as ``buf_1`` in place with the clock delay buffer ahead, and no frozen cell
moved, so the ``[frozen]`` table passes without exceptions. Run 040's
layout has more delay cells than run 038's, whose tree was shallower. The
update costs about 0.6 ns of setup on the frozen layout, and the ECO's own
setup repair on the start parasitics is taken back, because timed in full
it ends worse than it began. A repair on the routed ECO layout with the
frozen cells locked (run 035, trial fe) gained nothing in any round. At
sign-off the worst path runs through the lookup's pass into its kept
results and crosses the second gates (``nand2b_1``) of two split
``o2111ai``, which take 0.53 and 0.75 ns. In run 038 the worst paths were
in the prefetcher's split stage, where a second gate found no free site
beside its first in the lane zone and stood 110 um away. Run 040's 14 slew
pins lie on long nets of the crossbar that the ECO does not change: the
update's +12% wire capacitance takes them up to 7% over 1.2 ns.

Open items
----------

- ``trg_eco`` is not signed off on run 040's layout: setup -0.834 ns at ss
  on 139 endpoints of the lookup's kept results, and 14 slew pins on the
  crossbar's long nets, on the updated capacitance. Each stands in
  ``signoff/pending``. The next step is a repair on the routed ECO layout
  on sign-off's extraction with the updated rules, as the timing ECO of the
  frozen flow does (run 039), which may size cells in place and buffer the
  long nets over the slew limit, and places for the split gates' second
  halves beside their first.