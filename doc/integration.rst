TRG integration notes
=====================

``trg`` is delivered as a hardened block of 4,750.42 by 1,188.64 um in
sky130_fd_sc_hd with twelve SRAM macros inside. It routes its signals on met1
to met4, and its power grid on met4 and met5. Its views are built by make from
the routed database, and every figure on this page names the run that
produced it.

Views
-----

``make views`` writes the frozen design's views into ``build/views/trg/``, and
``make views-eco`` writes those of the kit update ECO into
``build/views/trg_eco/``. Each folder holds the same files:

========================== ==================================================================
file                       contents
========================== ==================================================================
``trg.gds``                layout, with every pin shape also drawn on its metal (datatype 20)
``trg.lef``                abstract: size, pins with their antenna figures, obstructions
``trg.v``                  routed netlist
``trg.pg.v``               routed netlist with the supply connections, for the chip's LVS
``trg_<corner>.lib``       timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``trg_<corner>.spef``      extracted parasitics at the same corners
``trg_func.sdc``           constraints of the functional mode, as this layout resolves them
``trg_shift.sdc``          constraints of the scan shift mode, as this layout resolves them
``logs/``                  the log of each step
========================== ==================================================================

Each timing model is written in a session that holds only its own corner's
cell library and parasitics. With several corners loaded, a fast model takes
the slow corner's clock-to-output times and hides hold misses at the chip
level. The models are written from the functional constraints without their
``set_driving_cell`` lines, because that driver is a slow-corner buffer whose
delay the model would add to every arc. Times in a model count from the edge
at the block's clock pin, so they include the block's own clock tree and the
constraints' derates. ``scan_en`` and ``scan_mode`` are held at 0 in the
models. The shift mode is timed from the netlist, the SPEF and
``trg_shift.sdc``. The crossings between ``clk`` and ``pclk`` are path
exceptions inside the block and are not part of the models.

The SRAM macros have a typical view only. Every corner uses it under a derate
of 10%, so every figure that passes through an SRAM is an estimate.

Parasitics are extracted with the kit's rules for each corner:

============= ============================================
corner        extraction rules
============= ============================================
ss_100C_1v60  ``rules.openrcx.sky130A.max.calibre``
tt_025C_1v80  ``rules.openrcx.sky130A.nom.calibre``
ff_n40C_1v95  ``rules.openrcx.sky130A.min.calibre``
============= ============================================

The ECO's views take the same files from the kit update's copy of the rules
(``ECO_RC_DIR``, by default ``build/kit_update``), which carry its higher
wire capacitance. The ECO's database, netlist and DEF are named by
``ECO_DB``, ``ECO_NETLIST`` and ``ECO_DEF``, and its GDS is merged from its
DEF as the flow merges the frozen design's.

The SDC of each mode names each port budget's reference register, the clock
pin nearest the mean clock arrival at all three corners, and names the SRAM
libraries by their typical library names.

``make views-check`` holds the abstract's pins to the RTL's ports (names,
directions and bus widths), to the edges and layers of the floorplan
settings, and holds each supply to strap ends on all four edges.
``make views-check-eco`` does the same for the ECO, whose pins must not move.
``make views-check-selftest`` shows the check failing on an abstract with a
pin moved to another edge, a pin renamed or a statement it does not know.

Pins
----

Pins stand on the die edge as the floorplan settings place them.

.. begin pins of the layout

Written by ``flow/layout_figures.py`` (``make views-doc``) from the abstract of run 040, whose die is 4,750.42 by 1,188.64 um.

===== ============================================== ===== ==== ===================== ============
edge  ports                                          layer pins span (um)             shape (um)
===== ============================================== ===== ==== ===================== ============
north ``fill_*``                                     met2  98   x 2,178.33 - 2,617.17 0.14 x 0.485
south ``pix_tdata[31:0]``, under FIFO macro 0        met2  32   x 1,641.97 - 1,970.41 0.14 x 0.485
south ``pix_tvalid``, ``pix_tready``, ``pix_tlast``, met2  7    x 1,991.57 - 2,636.49 0.14 x 0.485
      ``pix_tuser``, ``pix_tdest``
south ``pix_tdata[63:32]``, under FIFO macro 1       met2  32   x 2,780.01 - 3,037.61 0.14 x 0.485
west  ``apb_*``, ``scan_*``, ``clk``, ``pclk``,      met3  105  y 460.02 - 676.26     0.80 x 0.30
      ``rst_n``, ``presetn``
east  supply strap ends only
===== ============================================== ===== ==== ===================== ============

.. end pins of the layout

The ``fill_`` pins stand over the lane zone in the middle of the strip, and
each half of ``pix_tdata`` under the FIFO macro that holds it, beside the
other ``pix_`` pins under the lane zone. The west pins stand within the spine between the macro rows.

Placement and keep-outs
-----------------------

The abstract keeps its shapes as drawn within 20 um of the die edge, where
the chip's wires reach the pins, and closes every layer from li1 to met5
beyond that. Nothing of the chip is placed or routed over the block. The
core stands 15 um inside the die on the west and east edges and 5 um on the
north and south edges.

The SRAM macros lie inside the block in two rows, with a placement keep-out
of 10 um round each macro and channels of 60 um between them. They block
met1 to met4 over their whole area, which the abstract already covers. They
need nothing from the chip.

Clocks and resets
-----------------

``clk`` (108 MHz) and ``pclk`` (50 MHz) are asynchronous and need no phase
relation. Both run at 25 MHz in the shift mode. The block's own tree carries
each clock from its pin to the registers, and the chip's tree must allow for
that insertion delay, which the timing models state at each corner (see the
figures below). Port budgets count from the mean clock arrival at the
block's registers, so a neighbor whose registers are clocked ahead of the
block's loses that difference from its budget.

``rst_n`` and ``presetn`` are active low, asserted asynchronously and
released through a synchronizer in the block. ``presetn`` must be held low
for at least 40 ns and ``rst_n`` for at least 50 ns, with both clocks
running (TRG interface, Resets). The fetch unit must be reset together
with ``rst_n``. Inside the block each reset pin's wire is bounded to one core
period and has no hold check.

Port budgets
------------

The chip must meet the specification's port budgets, counted from the mean
clock arrival at the block's registers. The block meets the rest of each
cycle with a ``sky130_fd_sc_hd__buf_2`` driving each input and 10 fF on each
output.

====================================== ======== ==================== ====================
ports                                  clock    input delay          output delay
                                                min / max            min / max
====================================== ======== ==================== ====================
``fill_*``                             ``clk``  0.1 / 4.2 ns         0.0 / 3.7 ns
``pix_tready``                         ``clk``  0.1 / 4.6 ns
``pix_*`` outputs                      ``clk``                       0.0 / 3.7 ns
``apb_*``                              ``pclk`` 0.1 / 9.0 ns         0.0 / 9.0 ns
``scan_in[7:0]``, ``scan_out[7:0]``    ``clk``  0.25% / 25% of the   0% / 25% of the
                                                period               period
``scan_in[8]``, ``scan_out[8]``        ``pclk`` 0.25% / 25% of the   0% / 25% of the
                                                period               period
every functional port, shift mode      either   0.1 / 10.0 ns        0.0 / 10.0 ns
====================================== ======== ==================== ====================

The clock uncertainty is 0.28 ns for setup and 0.05 ns for hold on both
clocks.

Figures of the views
--------------------

The figures below are read from the timing models at a transition of 0.1 ns
on clock and data pins and at 10 fF on outputs. Insertion is the delay from
the clock pin to the registers. Setup and hold are the requirements at the
block's input pins, and output min and max the delay from the clock pin to
the output pins, each the worst over the interface's pins. A negative setup
means that data may arrive after the edge at the block's clock pin, because
the registers are clocked later.

.. begin figures of the views

Written by ``flow/view_figures.py`` (``make views-doc``) from the Liberty views of run 040.

======== ============ ================== ================== ===================
clock    corner       insertion min (ns) insertion max (ns) minimum period (ns)
======== ============ ================== ================== ===================
``clk``  ss_100C_1v60 4.639              6.075              9.613
``pclk`` ss_100C_1v60 2.383              2.684              14.365
``clk``  tt_025C_1v80 2.597              3.311              5.810
``pclk`` tt_025C_1v80 1.352              1.478              7.274
``clk``  ff_n40C_1v95 1.745              2.182              4.488
``pclk`` ff_n40C_1v95 0.898              1.008              4.525
======== ============ ================== ================== ===================

============ ======== ============ ========== ========= =============== ===============
interface    clock    corner       setup (ns) hold (ns) output min (ns) output max (ns)
============ ======== ============ ========== ========= =============== ===============
fill link    ``clk``  ss_100C_1v60 -1.431     5.180     7.044           9.653
pixel stream ``clk``  ss_100C_1v60 -2.038     4.317     7.040           9.915
APB          ``pclk`` ss_100C_1v60 4.296      2.264     3.544           5.651
scan         ``clk``  ss_100C_1v60 -2.901     4.773     7.394           8.525
scan         ``pclk`` ss_100C_1v60 -1.288     1.884     4.006           4.312
resets       ``clk``  ss_100C_1v60 3.301      -         -               -
resets       ``pclk`` ss_100C_1v60 -0.100     -         -               -
fill link    ``clk``  tt_025C_1v80 -0.909     2.889     3.833           5.120
pixel stream ``clk``  tt_025C_1v80 -1.326     2.409     3.781           5.254
APB          ``pclk`` tt_025C_1v80 2.151      1.237     1.932           2.963
scan         ``clk``  tt_025C_1v80 -1.710     2.597     4.015           4.550
scan         ``pclk`` tt_025C_1v80 -0.757     1.059     2.167           2.317
resets       ``clk``  tt_025C_1v80 1.711      -         -               -
resets       ``pclk`` tt_025C_1v80 -0.048     -         -               -
fill link    ``clk``  ff_n40C_1v95 -0.621     1.933     2.500           3.265
pixel stream ``clk``  ff_n40C_1v95 -0.919     1.588     2.467           3.400
APB          ``pclk`` ff_n40C_1v95 1.276      0.821     1.279           1.882
scan         ``clk``  ff_n40C_1v95 -1.193     1.698     2.641           2.930
scan         ``pclk`` ff_n40C_1v95 -0.512     0.710     1.426           1.511
resets       ``clk``  ff_n40C_1v95 1.107      -         -               -
resets       ``pclk`` ff_n40C_1v95 -0.044     -         -               -
============ ======== ============ ========== ========= =============== ===============

.. end figures of the views

A layout with router violations would be extracted with its shorts read as
they are drawn. A slow-corner minimum period of ``clk`` above 9.259 ns shows
a setup miss that the run's sign-off lists.

Power
-----

The block has one supply, ``vccd1``, and one ground, ``vssd1``, named as the
SRAM macros name theirs. The chip grid feeds the block at the strap ends on
the die boundary: met4 straps on the north and south edges and met5 straps on
the west and east edges, each 1.6 um wide at a pitch of 27 um for each net.
``make final`` writes every feed point of the routed layout to
``build/flow/final/power_sources.toml`` (``flow/power_sources.py``), and the
sign-off of ``trg`` feeds the grid there for its IR-drop check. ``make eco``
writes the same list for the ECO layout to ``build/flow/eco/power_sources.toml``,
which the sign-off of ``trg_eco`` reads.

.. begin feed points of the layout

Written by ``flow/layout_figures.py`` (``make views-doc``) from the feed points of run 040.

========= ============ ============ =========== ===========
net       north (met4) south (met4) west (met5) east (met5)
========= ============ ============ =========== ===========
``vccd1`` 35           71           44          44
``vssd1`` 40           72           43          43
========= ============ ============ =========== ===========

.. end feed points of the layout

Over the banks and alert macros most met4 straps end at the keep-out and
join nothing there, so the north and south feed points lie over the lane
zone, the channels and, on the south edge, the FIFO macros' bands. A few
``vssd1`` straps on the north edge reach the first met5 ground strap over
the macros, and feed the grid there too.

The static IR-drop limit of 3% on each rail covers the chip grid and the
block together, since their drops add. The chip grid's share is what remains
after the block's own drop, at the load that sign-off models (the workload's
activity, each 512x32 macro at 9 mW and every other macro at 6 mW). The
macros' power is modeled, so the drop and the power are estimates.

.. begin IR drop of the layout

Written by ``flow/layout_figures.py`` (``make views-doc``) from the sign-off report of run 040.

========= ============ ====================== ======== ===
rail      block's drop left for the chip grid power    run
========= ============ ====================== ======== ===
``vccd1`` 0.69%        2.31%                  340.9 mW 040
``vssd1`` 0.70%        2.30%                  340.9 mW 040
========= ============ ====================== ======== ===

At 1.8 V this power draws about 189 mA on each rail.

.. end IR drop of the layout

Test
----

``scan_mode`` is held at 1 through scan load, capture and unload, and
``scan_en`` at 1 during shift only. The nine chains run from ``scan_in[i]``
to ``scan_out[i]``. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``pclk``. Shift runs at 25 MHz on both clocks.

Kit update ECO
--------------

The ECO keeps the frozen design's outline, macro placement and pins, so the
chip's floorplan and routing to the block stand as they are. Its views
replace the frozen design's, and their timing and parasitics carry the kit
update's wire capacitance.

Not covered
-----------

The pin check does not hold a pin's position along its edge. The timing
models cover the functional mode only. The power netlist and the SDC files
are written without a check of their own.
