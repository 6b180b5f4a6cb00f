TRG verification
================

The block is verified at three levels: protocol models of the tile cache and
the register set transfer, a self-checking testbench of the whole ``trg``
top, and checks of the netlist and layout. Sign-off runs the testbench on the
RTL, measures coverage and mutants, and simulates the synthesized and final
netlists. The project's own checks cover what sign-off does not measure.

Testbench
---------

The testbench instantiates ``trg`` with an APB master, an AXI4-Stream sink
with programmable ready, and a fetch unit model that answers each tile
request with 18 beats after a programmable latency, up to 16 outstanding. It
reads elevations and alert bits from the generated terrain in the test cases
(a 256 by 256 post table with two alert versions). A scoreboard computes every
pixel from the interface document's pixel function and checks each beat,
``pix_tlast``, ``pix_tuser`` and ``pix_tdest``. Where the specification
leaves an order free, it accepts each allowed outcome and no other. Every run
has a watchdog and ends with BENCH PASS or BENCH FAIL.

========================== ==========================================================================
run                        what it checks
========================== ==========================================================================
``test=workload``          three heads, 1280 by 40 pixels, headings every 22.5 degrees, four pixels per
                           post, fetch latency 500 cycles; prints the least pixels per cycle per lane
                           over any 32 rows as ``FIGURE lane_pixels_per_cycle``
``test=basic``             register rules and ID, seven scale and heading steps, two heads on different
                           map levels and altitudes, cold start with a watchdog on the first beat
``test=core_reset``        core resets in mid-traffic, one with a commit in progress, with the fetch model
                           reset alike; a commit and an unrequested beat in the first cycle after
``test=apb_reset``         APB reset in mid-traffic, an access in the first cycle after it, the core
                           keeping its sets
``test=reset_sweep``       both resets at their minimum length, alone and together, from a random start
                           state, started in each cycle of a set transfer
``test=fill_faults``       ``fill_rsp_last`` on beats 10, 16, 18 and 19, an unrequested beat,
                           ``FILL_STATUS`` read back, the no-data code on the bad tile's pixels
``test=backpressure``      random ready, a 3,000-cycle stall, 30% ready
``test=alert_update``      alert bits changed between frames at 32 pixels per post, while the frame stays
                           in the cache; every alert bit inverted over frames of 16 tiles in each set;
                           rendering stopped on a frame that ends on a tile corner and restarted with new
                           alert bits, after which no frame may use a tile fetched before the restart
``test=small_scale``       0.5, 0.9 and 1 pixel per post, groups that span three tile columns; rows of three
                           tile columns at headings 0 and 180 degrees, whose next row begins on the entry
                           beside the last allocation, with no tile requested twice within the fetch
                           latency
``test=commits``           a commit once and twice, refused commits, commits near frame starts
``test=latency``           fetch latency 100 and 300 cycles at 0 and 45 degrees, with the bar checked
``test=random``            random register sets, latency, ready and head enables
========================== ==========================================================================

``make bench-lanes`` builds the bench with ``LANES`` at 9 and 10 and runs the
workload with ready held high. It is outside sign-off, whose bench does not
override parameters. ``make model-check`` compares frames of the bench with
the Python reference model.

Mutants
-------

The two stop and restart and row wrap phases above were written for the tile
directory's touch and allocation fold. Each was seen to fail on the mutated
design before it passed on the RTL. Some mutants of the directory and the fill
unit change nothing that the ports show under the specification's rules, and
the bench cannot reach them.

* The reset value of an entry's bad flag is never used, because the flag is
  written at allocation and counts only for an entry that a lookup matches.
* The order in which the fill unit clears its four staged alert words only
  delays some alert writes. The side writes the words in its own
  order, so contents and pixels are unchanged, and the specification sets no
  cycle count for ``fill_rsp_ready``.
* Which released entry is evicted, and how long an entry stays held, can change
  the order of tile requests under eviction, but not a pixel. Only a
  cycle-exact model of the directory could predict that order.

Simulator fault
---------------

Verilator 5.046, which sign-off uses for the testbench, dropped a falling
edge of ``clk`` in ``test=commits`` once the row link and the fill halves
were merged: the gap between two falling edges read 18.52 ns at 149,003,960
ps, where the APB task woke from its 1 ns delay after a ``pclk`` edge at the
same instant, and the run failed five cycles later. The four-state simulator
passed the same run. The clock now starts 3 ps off the 10 ps grid on which
every ``pclk`` event and the APB task's delays fall, so no ``clk`` edge
coincides with them, and the run passes in both simulators. Other
coincidences of timed events in Verilator are not excluded.

Protocol models
---------------

``make model`` runs the Murphi models of the tile cache messages, the post
fetch pipeline, the prefetch walk and the register set transfer with rumur. Their scope, sizes
and findings are given in TRG protocol models. The models were written while
the RTL of the same units was being written, not before it, and were then
brought into line with the RTL's final rules.

Netlist and layout checks
-------------------------

=============================== ======================================================================
check                           what it does
=============================== ======================================================================
floorplan check                 outline, macro rows and orientation, keep-outs, starting utilization by
                                the specification's definition, the region table, units on their side of
                                each lane-zone boundary, pin sides, scan chains, routing layers, met1 and
                                met3 use by path at each boundary, crossing nets by unit, global route
                                overflow
flow gate                       router violations, antenna violations, slack and unrouted nets of the
                                routed database
four-state simulation           ``trg`` from an unknown start; after both resets no control output is
                                unknown
scan shift                      a stream through every chain of the routed netlist with its delays
scan capture                    load, capture and unload with ``scan_mode`` held at 1; no asynchronous
                                reset or set net of a flop falls
clock tree                      skew and insertion delay over every sink, SRAM clock pins included, at
                                each corner and mode
equivalence                     the routed netlist against the RTL, through the synthesized netlist
=============================== ======================================================================

Each of these checks has been seen to fail, on a deliberately bad input or
on a real fault that the run records describe. A check that cannot run fails. A miss that stands is listed with its
figure in the sign-off pending list, and the check then reports it as open.
