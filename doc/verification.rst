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

Sign-off runs the bench once for each run below, one after another. A run
executes its tests in order. Before each later test of a run both resets are
applied together for 200 ns, the knobs of the testbench return to their
defaults and every committed set is forgotten, so each test starts as after
power-on. Runs with ``+verilator+rand+reset+2 +verilator+seed+N`` start
their first test from a random state. Each test can also be run alone under
its own name.

========================= ================================================== ==================
run                       tests                                              random start state
========================= ================================================== ==================
``test=workload``         workload
``test=pixels``           basic, backpressure, random
``test=core_reset``       core_reset                                         seed 3
``test=apb_reset``        apb_reset                                          seed 4
``test=reset_sweep``      reset_sweep                                        seed 5
``test=core_reset_sets``  core_reset_uncommitted, resend_commit_sweep        seed 6
``test=tile_faults``      fill_faults, bad_tile_kept_lookup
``test=alert_update``     alert_update
``test=small_scales``     small_scale, small_scale_full_set
``test=transfers``        commits, transfer_frame_sweep, transfer_apb_sweep
``test=latency``          latency
``test=kept_lookup``      kept_lookup
========================= ================================================== ==================

The sweeps over the register set transfer alternate two sets of a head that
differ in every word and draw frames of two rows of two or three groups (16
by 2 and 24 by 2 pixels). Each sweep first checks that every single word of
one set placed in the other changes the frame, so a torn set is always seen.
A transfer measured at the start of a sweep takes about 2.12 us, 229 ``clk``
or 106 ``pclk`` cycles, or 19 ``clk`` cycles a word. Words 1 to 10 cross
alike, and a reset treats them alike (TRG register set transfer, Resets), so
the reset, APB and resend sweeps start in every cycle from the commit to the
end of word 0 and over word 11 and the cycles after it, and only in every
37th ``clk`` or 17th ``pclk`` cycle of words 1 to 10, about one word in two
at a changing phase. ``+sweep_step=N`` sets that step in all three sweeps,
and ``make bench-sweeps`` runs them with a step of 1, so that every cycle of
a transfer between clocks is swept (see Crossings).

========================== ==========================================================================
test                       what it checks
========================== ==========================================================================
workload                   three heads, 1280 by 40 pixels, headings every 22.5 degrees, four pixels
                           per post, fetch latency 500 cycles; prints the least pixels per cycle per
                           lane over any 32 rows as ``FIGURE lane_pixels_per_cycle``. Built with
                           ``make bench BENCH_PROBES=1``, it also prints the compare port's takes and
                           reuses by the lane lookup and the walk (``PORTUSE``) and the walk's least
                           and mean lead over the lanes in groups (``WALKLEAD``), read from
                           ``post_fetch``
basic                      register rules and ID, seven scale and heading steps, two heads on
                           different map levels and altitudes, cold start with a watchdog on the
                           first beat
backpressure               random ready, a 3,000-cycle stall, 30% ready
random                     random register sets, latency, ready and head enables. It runs after
                           basic and backpressure, so its draws differ from those of a run of its own
core_reset                 core resets of 50, 87 and 124 ns in mid-traffic, one with a commit in
                           progress, with the fetch model reset alike; a commit and an unrequested
                           beat in the first cycle after
apb_reset                  APB reset in mid-traffic, an access in the first cycle after it, the core
                           keeping its sets
reset_sweep                both resets at their minimum length (``rst_n`` 50 ns, ``presetn`` 40 ns),
                           alone and together, from a random start state, started in 58 of the 241
                           ``clk`` cycles of a set transfer of head 0 or 1 as above; an access comes
                           in the first ``pclk`` cycle after each release, and a commit that a core
                           reset met is drawn whole afterwards. The other 183 cycles, all in words 1
                           to 10, are swept by ``make bench-sweeps``
core_reset_uncommitted     ``rst_n`` alone at its minimum length while the staged registers of head 0
                           differ from its committed set: ``POS_X`` alone, every register, a write
                           during the reset, writes in the first cycles after release, and a commit
                           of head 1 in flight; every later frame of head 0 draws the committed set
resend_commit_sweep        ``rst_n`` alone at its minimum length, then a commit of the head in 35 of
                           the 114 ``pclk`` cycles of the resend of its committed set; ``COMMIT``
                           reads 0 during the resend, the commit is accepted, and the head draws the
                           resent set or the new one whole
fill_faults                ``fill_rsp_last`` on beats 10, 16, 18 and 19, an unrequested beat,
                           ``FILL_STATUS`` read back, the no-data code on the bad tile's pixels. It
                           must be the first test of its run, because its faults are placed by
                           request number
bad_tile_kept_lookup       a tile whose every fetch ends early, as the tile beside the first tile of
                           groups that keep one lookup, as the tile below it, and as the first tile
                           itself; the no-data code on exactly the pixels whose four posts or nearest
                           post lie in it, and ``FILL_STATUS`` counting every bad tile
alert_update               alert bits changed between frames at 32 pixels per post, while the frame
                           stays in the cache; every alert bit inverted over frames of 16 tiles in
                           each set; rendering stopped on a frame that ends on a tile corner and
                           restarted with new alert bits, after which no frame may use a tile fetched
                           before the restart
small_scale                0.5, 0.9 and 1 pixel per post, groups that span three tile columns; rows
                           of three tile columns at headings 0 and 180 degrees, whose next row begins
                           on the entry beside the last allocation, with no tile requested twice
                           within the fetch latency
small_scale_full_set       rows of 1280 pixels at two pixels per post, which touch 40 tiles of a set
                           that holds 32, at headings 0, 45 and 90 degrees, and at one pixel per
                           post; every other group keeps the first tile of the group before it and
                           adds the next tile column, and two tiles of each row stay filling for
                           2,000 more cycles; fetch latency 40 to 500, exact pixels and a watchdog on
                           every frame. A core reset, not a stop of the head, starts each phase cold
commits                    a commit once and twice, refused commits, commits near frame starts
transfer_frame_sweep       a commit of head 0 swept two ``clk`` cycles at a time over the longer frame
                           period of the two sets (142 cycles, 71 commits), so that frame starts fall
                           in many cycles of the transfer; every frame draws one whole committed set,
                           and the test prints in how many cycles after a commit a first beat was
                           seen (198 of 371 in run ``test=transfers``). Two sweeps over the period
                           one cycle at a time saw 351, at more than three times the cost
transfer_apb_sweep         a read of a head register, a write to one and a commit of the head, two
                           ``pclk`` cycles apart in one transfer, each started in 37 of the 110
                           ``pclk`` cycles of the head's transfer; the read returns the staged value,
                           the frame draws the set in transfer whole, a commit while it is pending is
                           refused, and the next commit carries the staged set whole
latency                    fetch latency 100 and 300 cycles at 0 and 45 degrees, with the bar
                           checked. A core reset starts each phase cold
kept_lookup                frames in which every group and the next frame's first group share a first
                           tile: two heads at one place on different map levels, three heads on one
                           level where the frame after next takes the freed entry for another tile,
                           one head on alternating set indices and on alternating levels, and rows
                           across a tile boundary; exact pixels
========================== ==========================================================================

``make bench-lanes`` builds the bench with ``LANES`` at 9 and 10 and runs the
workload with ready held high. It is outside sign-off, whose bench does not
override parameters. ``make model-check`` compares frames of the bench with
the Python reference model.

Crossings
---------

``make crossing-hold`` runs a testbench of ``cfg_cdc`` alone, behind reset
stages like those of the top level, with ``clk`` at 9.259 ns and ``pclk`` at
20 ns, and at 9.259 ns with two phases. For each channel and each reset
(``presetn`` 40 ns alone, ``rst_n`` 50 ns alone, and both), the reset is
placed every 100 ps from the edge at which the receiving side's request
synchronizer rises, over two cycles of the receiving side and at least 200
placements. The control channel starts from a write of ``CTRL`` (0x3F), the
set channel from a commit whose words all differ, and the status inputs
change in every ``clk`` cycle. Assertions check the rule of TRG register set
transfer, Crossing paths:

* ``held_enable`` does not change over a ``clk`` cycle in which
  ``control_take`` is 1;
* the status snapshot does not change over a ``pclk`` cycle in which
  ``status_take`` is 1;
* ``held_head``, ``held_word`` and ``held_data`` do not change over a
  ``clk`` cycle in which ``set_take`` is 1;
* the first status taken after ``rst_n`` was sampled after its release.

A change at the edge of a take counts as a change within its cycle. The RTL
passes every sweep with no placement that breaks a rule, and every sweep
places the reset while the take is 1 in 93 to 201 placements. The same
bench must fail on three copies of ``cfg_cdc`` made by the patches in
``tests/cases/cdc``, each of which breaks the rules shown:

============================================== ====================================================
copy                                           placements that broke a rule (three clock settings)
============================================== ====================================================
crossings before the mend (``unmended``)       held enable 140, snapshot 519
snapshot refreshed only at the end of a        first status 4000
handshake (``stale_snapshot``)
held register loaded while its channel idles   held register 113
(``held_idle_load``)
============================================== ====================================================

With probes, the testbench binds the first three checks to ``cfg_cdc`` at the
top level and prints the takes checked (``CROSSING``). On a copy of the RTL
with the crossings mend reverted, ``test=reset_sweep`` still drew every
frame correctly, and only these checks failed the run, on four takes of a
changing snapshot.

``make bench-sweeps`` runs the three sweeps with ``+sweep_step=1`` and the
seeds of their runs above, three at a time, with the probes:

================================ ============================================ ======= ======
run                              cycles swept                                 time    result
================================ ============================================ ======= ======
``test=reset_sweep``             241 of 241 ``clk`` cycles, each reset kind   57.3 s  pass
``test=transfer_apb_sweep``      110 ``pclk`` cycles, the 108 of the          14.2 s  pass
                                 transfer and two before it
``test=resend_commit_sweep``     112 of 112 ``pclk`` cycles                   9.1 s   pass
================================ ============================================ ======= ======

In ``test=reset_sweep`` with every cycle swept, none of the 241 commits cut
by ``presetn`` alone was seen drawn in the one frame that the test waits for
(5 of 58 in the sparser run). That outcome is allowed, but the sweep does
not show that a set completed just before ``presetn`` is drawn.

The crossings checks have these gaps:

* Sign-off's bench cannot see a held register that changes while it is
  taken: on the RTL before the mend every frame of ``test=reset_sweep`` was
  drawn right. Only the probes, which netlists cannot carry, and the unit
  testbench catch it.
* At the top level only the snapshot check was seen to fail on that RTL.
  Takes of the control channel are rare there (3 to 294 a run), and the
  ``held_enable`` check was seen to fail only in the unit testbench.
* The unit testbench judges each take 1 ps after the clock edge. With both
  clocks at 9.259 ns their phase never changes, so that setting covers two
  phases only (3.7 and 8.1 ns).
* The set channel's sweep spreads its 200 placements over the twelve words
  (about 17 a word), with ``buffer_full`` held at 0.

Throughput
----------

``make bench-throughput`` runs ``+test=throughput_sets`` over row widths
and frame heights, four seeds each, and fails a case below the bar unless
signoff/pending lists it (TRG specification, Throughput). The least rate
over a few seeds is a sample, not a bound. The test clears the
scoreboard's rate window by hierarchical reference, and the scoreboard's
own longest gap between frames counts the drain between rounds, so the
test prints its own gap within a round. The target builds a second copy of
the bench (10 to 13 minutes).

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

On the revision's RTL (commit 9f9148d, ``signoff run --only
lock,design,bench,coverage,mutants``) the bench catches 28 of 30 mutants
drawn over all modules (two more set aside by rule) and 14 of 20 in control
logic, the bar exactly, with lines at 99.6% and branches at 99.1%. Eight
survived, and none has a better test yet:

* the directory's registered tile end stuck at 1 for one entry (``tile_dir``
  line 540), and an entry's held bit set with its valid state (line 581):
  the lanes read the slot state table, so an entry's own state shows only
  through eviction;
* the release of one entry stuck at 1 or at 0 (``tile_dir`` line 541), and
  one entry's last-group clock gate enabled by the wrong term (line 560),
  which change only when an entry may be evicted;
* one bit of head 5's core copy of word 2 stuck at 1 (``set_register`` line
  30), which no run sets to 0 on head 5;
* the fill unit's bank parity after an alert beat (``fill_unit`` line 318)
  and side 0's port-0 read flag of bank 2 stuck at 1 (``xbar_side`` line
  198).

Two parts of the revision's fixes are not exercised by the bench. A copy of
the RTL whose lane lookup reused a kept result without the need mask check
passed ``kept_lookup``, ``small_scale_full_set`` and
``bad_tile_kept_lookup``, so only the cache models cover that rule (finding
K2). A copy whose frame sequencer loads a head's copy while the copy is being
written passed both transfer sweeps, because the copy and the load go
through the words in the same order, one a cycle, and never mix two sets;
the transfer model covers it, with stalls that the RTL does not have
(finding T6). The twelve runs took 42 s in the sign-off's bench on a loaded
machine, against the 40 s that it asks for.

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
                                routed database after the closing stage's repair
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

The scan shift simulation failed on chains 1 and 2 of runs 031 to 034
while sign-off's static hold in the shift mode passed. The final stage had
written its delay file without wire delays, because the extraction reaches
the timer only as a SPEF read back. Without wires, the loaded ungated clock
branches came out 0.65 ns earlier than the lightly loaded gated ones, and
four scan stages where a chain passes from one to the other raced. The
final stage now reads its extraction back before it writes the delay file,
and every chain passes (run 035).

A weakness of the shift testbench stays: it drives ``scan_in`` 5 ns after
the port's clock edge, while the tree's insertion delay at ss is 5.5 to
5.9 ns, so the chain heads hold the smallest margins of the simulation
(chain 3's head +0.26 ns and chain 6's +0.39 ns on sign-off's ss
parasitics in run 036, against at least +0.36 ns inside the chains). A tree
about 0.3 ns slower would fail the check at a chain head with nothing wrong
in the layout.
