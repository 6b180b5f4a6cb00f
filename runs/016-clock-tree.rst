016 Clock tree spread at the slow corner
========================================

Run 010's sign-off layout put 51 of the 20,004 ``clk`` registers more than
278 ps (3% of the period) from the mean register arrival at ss_100C_1v60,
on sign-off's extracted wires. ``make clock-tree`` on that layout and
parasitics gave the same figures:

.. code-block:: text

   func   ss_100C_1v60  clk     9.260  20004   444    24   4.204   6.580   6.832   2.627    6.596   -0.352   -0.409 ...
   OPEN  registers/func/ss_100C_1v60/clk: 51 of 20004 registers more than 278 ps from their mean 6.596 ns,
         farthest -352 ps at u_post_fetch.u_xbar.g_side[0].u_side.stage_data[11]$_DFFE_PP_/CLK

The tree stage was then run again on run 010's placement with the flow's
clock tree script, first with the settings of run 010 and then with the
changes below, and each tree was measured by ``make clock-tree`` on the
placement estimate. The first of these runs built the same tree as run 010,
with equal figures on the placement estimate.

The 51 registers
----------------

Every one of the 51 is early, and all sit under one buffer of the eighth
level, ``clkbuf_8_13_0_clk`` at (310, 1180) um. Its trunk runs along the
north band from ``clkbuf_4_2_0_clk`` at x = 1441 um to the west end, and the
branch has 65 sinks. No clock gate and no SRAM lies on the way. The leaves
along the band are about 300 um long, but the registers on each leaf lie
within 5 ps of one another, so leaf length is not the cause.

=================== ========= =========================================== ================ ================
branch              over 3%   registers                                   tree stage       extracted
=================== ========= =========================================== ================ ================
clkbuf_9_19_0_clk   31 of 31  ``u_xbar.g_side[0].u_side.stage_data``,     -9 to -6 ps      -352 to -347 ps
                              north band, x = 128 to 432 um
clkbuf_9_18_0_clk   20 of 31  ``u_cfg_cdc.snapshot_bad`` (15),            +26 to +61 ps    -301 to -260 ps
                              ``u_post_fetch.u_fill.bad_count`` (5),
                              x = 708 to 738 um, y = 843 to 892 um
=================== ========= =========================================== ================ ================

The tree stage figures are against the register mean on the placement
estimate (6.076 ns), the extracted ones against the mean on sign-off's wires
(6.596 ns). The tree in the routed database is the tree that the tree stage
built, with the same buffers, cells and places on this branch. At the tree
stage these registers were near the mean. Routing added 520 ps to the mean
arrival but only about 180 ps on this branch. Its trunk runs in the north
band, which the global route leaves at 30 to 40% use, while most of the tree
lies in the overflowing spine and lane zone, so detours round the congestion
are the likely cause.
Against the estimate, routing moved single registers from -344 to +308 ps
(1% of them beyond -189 and +237 ps).

So the 51 are a routing effect, and they are not a leaf far from its buffer,
a gated branch or a branch shared with the SRAMs. The tree settings made it
possible, because they left no room for it. With a bound of 0.4 ns the
builder reports a reserve of 499 ps for legalizing and routing that takes up
the whole bound, so the bound is never enforced and the tree is built 486 ps
wide:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 499 ps are kept back for what cells, legalizing and routing may add
   to a tree with skew on purpose (they mostly add less), which takes up the limit of 400 ps.
   [WARNING CTS-0912] The tree of clk has a skew of 485.6 ps, and routing may add 228.3 ps. That passes -max_skew.

Its registers then lay from -272 to +183 ps of their mean at the tree stage,
which uses 272 of the 278 ps before any wire is routed.

Fix
---

The skew bound is 0.2 ns and the leaf clusters hold 32 sinks (flow settings
of the tree stage). The bound is still below the builder's reserve, but the
builder then builds a tree of 360 ps, against 486 to 690 ps at 0.4 ns. The
tree stage's own timing repair and the constraints are unchanged. The flow's
function that adds new cells to their regions returned an error on a layout
without regions, such as run 010's, and now leaves them in place.

Settings tried on the same placement, ``clk`` at ss on the placement
estimate:

=============== ============= ============== ============= ============ ==========
skew bound      leaves        tree skew      registers     over 3%      setup WNS
=============== ============= ============== ============= ============ ==========
0.4 ns (before) 24            486 ps         -272, +183    0            +0.754
0.4 ns          32            690 ps         -424, +219    71           +0.578
0.2 ns          24            256 ps         -181, +269    0            +0.731
0.1 ns          24            256 ps         -181, +269    0            +0.731
0.2 ns          16            232 ps         -164, +207    0            +0.248
0.2 ns (after)  32            360 ps         -191, +193    0            +0.653
=============== ============= ============== ============= ============ ==========

A cluster diameter of 60 um put 8 registers over (-407 ps) and nearly tripled the
``pclk`` tree, and a buffer distance of 150 um took the tree to 49 levels and
13 ns. Neither was kept. Leaves of 16 gave the narrowest tree, but 7.5 ns of
insertion and 0.4 ns less setup slack after repair.

Before and after
----------------

The tree stage on run 010's placement, at ss on the placement estimate:

===================================== ================== ==================
figure                                before             after
===================================== ================== ==================
``clk`` tree skew, by the builder     486 ps             360 ps
``clk`` insertion delay, by builder   4.88 to 5.37 ns    5.38 to 5.74 ns
``clk`` levels                        12 to 14           14 to 18
``clk`` register mean                 6.076 ns           6.312 ns
``clk`` registers against the mean    -272 to +183 ps    -191 to +193 ps
SRAM clock pins against that mean     -112 to +91 ps     -247 to +61 ps
``pclk`` registers against the mean   +166 ps at most    +80 ps at most
clock buffers, ``clk`` and ``pclk``   1,932 and 661      2,149 and 573
clock buffer area                     45,068 um2         48,172 um2
setup WNS after repair                +0.754 ns          +0.653 ns
hold WNS after repair (ff)            +0.040 ns          +0.047 ns
design area                           4,509,358 um2      4,512,665 um2
===================================== ================== ==================

``make clock-tree`` passes every mode and corner on the new tree at the
tree stage. The largest gap is at ss (+193 ps), against +125 ps at tt and
+92 ps at ff.

After routing
-------------

The route stage was run on the new tree, and both routed databases (run 010's
and the new one) were extracted with the flow's own extraction at the slow
corner (the maximum rules of the final stage, routed database without fill)
and measured by ``make clock-tree``. This extraction is harsher than
sign-off's, which found 51 registers over on run 010's layout:

===================================== ================== ==================
figure, ``clk`` at ss                 before             after
===================================== ================== ==================
register mean                         6.248 ns           6.552 ns
registers over 3%                     106                278
earliest register                     -420 ps            -313 ps
latest register                       +268 ps            +1,137 ps
SRAM clock pins against the mean      -486 to +111 ps    -352 to +141 ps
===================================== ================== ==================

On the new tree 266 registers are early by 280 to 313 ps, in the crossbar's
post select, the lookup pass and the arbiter, and 12 registers behind the
clock gate ``u_dir.g_set[0].g_way[3].u_last_gate`` are 1.14 ns late. That
gate is fed by the leaf buffer ``clkbuf_leaf_41_clk``, which legalizing put
in the north band at (754, 1153) um, about 1 mm of wire from the gate at
(1248, 661) um. The new tree drives three directory gates from leaf buffers
more than 500 um away (985, 523 and 519 um). Run 010's tree drives no clock
gate from that far (its farthest, a lane gate, is 463 um away), so the new
settings made this fault worse. The route stage ended at -0.156 ns of setup (TNS -1.12 ns)
and -0.522 ns of hold, which were not traced further.

Open
----

The tree settings narrow the tree at the tree stage but do not close the
spread after routing on this placement. Routing moved single registers by up
to 344 ps on run 010's tree and by up to 1.14 ns on the new one, more than
the window of 278 ps, so no tree setting can be shown to hold the 3% target
while the global route overflows. The far leaf buffers of the directory clock
gates are a second fault, which a leaf-to-sink distance check after the tree
is legalized would catch, and which should be mended before this setting is
taken into the flow.

The 51 registers of run 010 are internal, none is a port register, and
their paths are timed with the propagated tree, so the spread itself did not
cause run 010's setup misses. The port budgets count from the register mean,
so the 3% window matters for timing at the port registers. The sign-off
entry stays open until a routed layout of the new floorplan is measured.
