TRG specification
=================

The terrain raster generator (TRG) renders the heading-up terrain layer of a
TAWS display for up to six display heads. It is one flat hardened block,
``trg``, in sky130 (sky130_fd_sc_hd) with twelve SRAM macros from
sky130_sram_macros, clocked at 108 MHz, the SXGA pixel clock. What is seen at
the ports and registers is given in the TRG interface document. The tile
cache protocol is given in TRG tile cache, the crossings between the two
clocks in TRG register set transfer, and the protocol models in TRG protocol
models.

Operation
---------

Heads are rendered one whole frame at a time, in round-robin order over the
enabled heads that hold a register set. Software writes a head's registers
and commits them. The committed set is taken into the core at the head's
next frame start and stays fixed for the frame. The core holds two active
sets, the current frame's and the next frame's, and every row descriptor and
group carries the index of its set, so the last groups of one frame and the
first of the next never mix parameters. The next frame's set is taken while
the current frame is still being drawn, so that the prefetcher can load the
first rows of the next frame early.

Each screen row is swept left to right in groups of ``LANES`` adjacent
pixels, one group a cycle. The row mapper gives each row its grid coordinate
and step, and the group walk steps along the row to give every group its
coordinates. Each lane fetches the four posts around its coordinate,
interpolates, subtracts own altitude, bands, dithers, masks and emits an
8-bit color code. Groups are packed into 64-bit beats of eight pixels,
buffered in the output FIFO and sent on the pixel stream.

Throughput
~~~~~~~~~~

Six 1280x1024 heads at 60 Hz need 471.9 Mpixel/s, which is 4.37 pixels per
cycle at 108 MHz. The bar of 0.6 pixels per cycle per lane, averaged over any
32 rows at any heading, gives 4.8 pixels per cycle at ``LANES`` = 8. It
applies at scales where a post spans four or more pixels, for a fetch latency
of up to 500 cycles.

The front end gains eight pixel credits a cycle and spends ``LANES`` credits
on each group, so it never issues more than one beat a cycle. At 9 and 10
lanes the front end is therefore limited to eight pixels a cycle (0.89 and
0.8 pixels per cycle per lane). A group is issued only when the output FIFO
has room for every pixel in flight, so the FIFO never overflows when the
compositor stalls.

The figure that sign-off reads is ``bench_lane_pixels_per_cycle``, the least
number of pixels per cycle per lane over any 32 consecutive rows of the
testbench's workload run, which covers headings around the circle at four
pixels per post, frame starts and head changes, with a fetch latency of 500
cycles.

The bar holds for rows of 112 pixels or more and for frames of 16 rows or
more. ``make bench-throughput`` measures it on the worst legal workload:
six heads, each frame of each head at a new random position, heading and
map level, four pixels per post, a fetch latency of 500 cycles and
``pix_tready`` held at 1. The least rate over any 32 rows of a round, in
frames of 64 rows and then in rows of 1,280 pixels, is (run 041):

========== ============ ============= ====
width      seeds 1 to 4 seeds 5 to 12 bar
========== ============ ============= ====
72         0.554        -             miss
80         0.588        0.524         miss
88         -            0.621         met
96         0.580        0.653         miss
104        -            0.582         miss
112        -            0.647         met
128        0.683        0.665         met
256        0.844        -             met
1,280      0.688        -             met
========== ============ ============= ====

========== ============ ============= ====
height     seeds 1 to 4 seeds 5 to 12 bar
========== ============ ============= ====
1          0.073        -             miss
8          0.431        -             miss
12         -            0.585         miss
16         0.666        0.610         met
20         -            0.657         met
24         0.644        0.613         met
32         0.665        -             met
40         0.688        -             met
64         0.688        -             met
========== ============ ============= ====

The least over a few seeds is a sample, not a bound. Rows of 88 pixels met
the bar on their eight seeds but rows of 104 did not, so it is claimed from
112 pixels.

Rows of 72 to 104 pixels lose at frame starts. Such a frame lasts 700 to
1,000 cycles, and the next frame's walk starts only when the frame before
the current one has left the lanes, which leaves too little lead to hide
the 500-cycle latency of its first tiles. Short frames are bound by the
fill link. A frame of one row of 1,280 pixels at a new position needs about
58 tiles, and with 16 requests outstanding at 500 cycles that takes at
least 1,900 cycles, at most 0.084 pixels per cycle per lane. The fill
link's 18 beats a tile alone limit it to 0.15. These cases are listed as
misses in signoff/pending.

Sizing
~~~~~~

``LANES`` is a constant of the package ``trg_pkg``, planned at 8 and accepted
from 3 to 10. It is set from the first full synthesis to bring the block
nearest 90,000 standard cells. The cell counts by unit are recorded in the
run records. At 8 lanes the block synthesizes to 97,104 cells, of which
the directory, with one compare port a set, has 19,378 (run 025). With two
compare ports a set it synthesized to 25,582 cells (run 022). Seven lanes
would give 4.2 pixels a cycle, short of the 4.37 that six heads need, so
``LANES`` stays at 8.

The throughput bar holds from 3 to 9 lanes. A group of ``LANES`` adjacent
pixels at four pixels per post spans ``LANES``/4 posts along the row, and
interpolation needs one post more on each axis. At 8 lanes that is at most
three posts plus the alignment of the first post within its tile pair, which
fits the 4x4 window at every heading. At 9 lanes the span reaches four posts
only for a few alignments, and ``make bench-lanes`` measures 0.628 pixels
per cycle per lane. At 10 lanes a group spans 3.5 posts before alignment, so
most groups at headings away from the axes need a second pass through the
window, and the same run gives 0.344 against 0.6. Ten lanes is therefore
outside the bar, and ``make bench-lanes`` keeps the 10-lane case as a listed
miss rather than dropping it.

Clocks, resets and modes
------------------------

============ ======================================================================
name         description
============ ======================================================================
``clk``      core clock, west edge, 9.259 ns (108 MHz) in ``func``, 40 ns in ``shift``
``pclk``     APB clock, west edge, asynchronous to ``clk``, 20 ns in ``func``, 40 ns in ``shift``
``rst_n``    core reset, active low, asserted asynchronously, released by a synchronizer
``presetn``  APB reset, active low, the same scheme in the ``pclk`` domain
``func``     functional mode, ``scan_mode`` = 0 and ``scan_en`` = 0
``shift``    scan shift at 25 MHz on both clocks, ``scan_mode`` = 1 and ``scan_en`` = 1
============ ======================================================================

The only crossings are between ``clk`` and ``pclk``. Committed register sets
cross to the core as held data qualified by a synchronized request, and
status crosses back the same way. Each side also sends a synchronized level
that says it is out of reset. Each reset alone clears only its own domain.
The outcome of each reset and its minimum length are given in the TRG
interface document, section Resets, and the handshake in TRG register set
transfer.

The core reset reaches the west spine, the lane zone and the east region
each through a regional stage of its own, an instance of the same wrapper,
which the pin clears directly and which takes the synchronizer's output as
its release. Every region leaves reset on the same edge, two ``clk`` edges
after the synchronizer, and the recovery path from a stage to the registers
of its region stays within the region, where one net from the synchronizer
along the strip missed recovery at ss by 0.97 ns at global route (run 025,
trial b). The reset wrappers pass the reset pin straight
through while ``scan_mode`` is 1. ``scan_mode`` is held at 1 through load, capture and
unload, so neither shifting through the synchronizer flops nor a capture
cycle resets a domain from a scan flop.

Only registers that need a known value after reset take the reset: states,
valid bits, counters, pointers and handshake levels. Tags, data and pipeline
data registers take none and use the smaller scan flop without reset, which
keeps the reset net's load and the recovery paths short (in run 018 the core
reset reached every register of the block). Such a register is always written
before a state, a valid bit or a control output depends on it, and the
four-state simulation checks the control outputs from an unknown start. The
output queue's ``pix_tlast`` and ``pix_tuser`` bits reset to 0, because
these outputs must be known while ``pix_tvalid`` is 0.

Pipeline
--------

Stages are counted from the group descriptor register. A pixel takes at most
14 cycles from its grid coordinate to the lane output register, bank
conflicts and tile waits aside. The design uses all 14. The directory
lookup is registered at both ends and takes the two cycles that were kept
for transport registers, so none is left, and a transport register that
placement needs must fit inside a stage's own cycle.

====== ===================================================================== ===================
cycle  stage                                                                 place
====== ===================================================================== ===================
0      group descriptor register: base coordinate, step, set index           lane zone
1      window bases and tile numbers, credit wait, kept key compare, key     lane zone
       register
2      key flight on the key bus, directory input register                   spine, east
3      directory compare on the port shared with the walk, result register   spine, east
4      result flight on the result bus, slot numbers, slot states, lane      lane zone
       coordinates
5      arbitration: lanes served, stall, one compact command for each side   lane zone
6      command flight, port addresses formed at each side, sampled by SRAMs  spine
7      SRAM read, bank registers at the dout pins                            at each macro
8      side rotators (port-0 data arrive through the channels)               spine
9      window register, lane post select, lane post registers                lane zone
10, 11 horizontal, then vertical interpolation                               lane zone
12     relative height, band                                                 lane zone
13     dither, caution and warning masks, color code, lane output register   lane zone
====== ===================================================================== ===================

The stall from stage 5 holds the stage 5 registers at once. Stages 0 to 4
see it one cycle later, and a skid buffer in front of stage 5 takes the group
already in flight, so the stall fanout stays near the arbiter. The stall
does not reach the directory: results of lane keys that return while stage 4
is held wait in a queue in the lane zone, as TRG tile cache, Pipeline
describes. Stages after 5 never stall. SRAM read data appear after the
falling edge of the sampling clock, so the bank registers sit at the dout
pins and get half a cycle.

A group whose posts do not fit one window of 4x4 posts (below four pixels
per post, or at 9 and 10 lanes) is served in passes, each of a contiguous
run of lanes whose posts fit one window, as TRG tile cache describes.

Row mapper and row link
-----------------------

The row mapper stands in the west spine beside the register sets and the
frame sequencer. For each register set it derives the per-frame constants
once (du and dv, and the grid coordinate of column 0 on the origin row) and
then the start of every row, u and v at column 0. It runs two sequences of
the same row descriptors. Prefetch rows go to the prefetcher as soon as it
has room, and walk rows go to the group walk in the lane zone as it takes
them. A walk row is sent only after the prefetch row of the same frame and
row, so no group is issued for a row that the prefetcher has not been
given.

Everything reaches the lane zone and the prefetcher over one row link, a
bus of 16 data wires with a valid wire and two kind wires. The sender and
every receiver register the link, so it takes one cycle of flight. Each
packet goes out whole, a 16-bit flit a cycle, lowest bits first.

============ ===== ======== =======================================================
kind         code  flits    content
============ ===== ======== =======================================================
set          0     8        set index (bit 0), then ``lane_set_t``: altitude, the
                            five band floors and the five dot densities (121 bits)
prefetch row 1     5 or 11  ``row_start_t`` in flits 0 to 4, and on the first row of
                            a frame ``row_frame_t`` in flits 5 to 10
walk row     2     5 or 11  the same, for the group walk
============ ===== ======== =======================================================

``row_start_t`` holds what changes from row to row: frame start (bit 0),
frame end, set index, row, and u and v at column 0 (32 bits each), 78 bits
in all. ``row_frame_t`` holds what stays for the frame: head, level, width,
du and dv, 81 bits. A row packet is long exactly when its frame start bit is
set, so a receiver knows the length from the first flit. Each receiver keeps
the frame fields of both sets and joins them to every row of that set. The
frame fields of a set are written only by the first row of its next frame.
The frame between them has at least one row, and a receiver holds at most
two rows, so no waiting row still reads the fields being written (assertion
``a_frame_free``).

The prefetcher and the group walk each hold one row from the link besides
the row they are working on, and the sender holds one credit for each. A
receiver returns the credit on its own wire when its row is taken. The sender gives a set packet first, then alternates between
prefetch and walk rows that have a credit. A set packet goes out when the
frame sequencer has loaded the set, at least four multiplications (about 48
cycles) before the row mapper can give the first row of that frame, so the
set always reaches the lane zone first. The lane tags keep a copy of the
band fields of each of the two sets. A copy is written only after the last
group of the frame that used it has left the lane output register
(assertion ``a_set_loaded``).

A walk row takes about 8 cycles from the sender's packet register to the
group walk's row buffer (5 flits, the two link registers and the buffer
write), and a first row about 14. A row of 1,280 pixels takes 160 cycles to
issue, so the next row is waiting long before the current one ends. The
credit comes back in 3 cycles, so a row that the group walk takes is
replaced about 10 cycles later.

Group walk
~~~~~~~~~~

The group walk stands in the lane zone. It takes the next walk row in the
cycle in which the last group of the current row is issued, so rows follow
each other without a gap, and so do frames. From the row it steps u and v
by ``LANES`` du and ``LANES`` dv for each group and loads the stage 0
register. A group is issued only when the front end holds ``LANES`` pixel
credits and the output FIFO has room for every pixel in flight.

Short rows
~~~~~~~~~~

Every row costs the link 10 cycles, 5 for its prefetch row and 5 for its
walk row, and each of the row mapper's two sequences needs about 13 cycles
to multiply a row start, so the row mapper sets the pace of short rows, as
it did before the link. A row of one group issues about once in 15 cycles.
The workload run of the testbench with 64 rows and six frames
(``+test=workload +width=W +rows=64 +frames=6``) gives the least pixels per
cycle per lane over 32 rows:

======== ============= ===========
width    without link  with link
======== ============= ===========
8        0.067         0.066
16       0.138         0.137
64       0.542         0.548
72       0.613         0.611
96       0.676         0.686
160      0.865         0.879
320      0.873         0.876
1280     0.666         0.666
======== ============= ===========

The row of 1,280 pixels is the standard workload run (40 rows, 12 frames),
which gives the figure that sign-off reads. This run has three heads, each
moved by a few tens of posts from frame to frame on its own map level, so
that a frame reuses most of the tiles of the one before. With six heads at
a new position and level every frame the bar holds only from 112 pixels
(Throughput).

Memories
--------

============================================ ===== ==================================================
macro                                        count use
============================================ ===== ==================================================
sky130_sram_2kbyte_1rw1r_32x512_8            8     elevation banks, two posts a word, 8,192 posts
sky130_sram_1kbyte_1rw1r_8x1024_8            2     alert bits, a 2x2 post block a word
sky130_sram_1kbyte_1rw1r_32x256_8            2     output FIFO, 256 beats of 64 bits, 32 bits in each
============================================ ===== ==================================================

The cache holds 128 tile slots. A post at grid position (x, y) in slot s
lies in elevation bank {y[0], x[2:1]}, half x[0], word {s, y[2:1]}, and in
alert macro x[1], word {s, y[2:1], x[2]}, bit pair {y[0], x[0]}. Both ports of
every elevation and alert macro are read ports, and port 0 also takes fill
writes. A bank holds one row parity and one pair class, so any window of four
post rows and up to six post columns needs at most one word per port of each
bank. Port 1 reads the window's first two rows and port 0 the last two.

A group of eight pixels at four or more pixels per post spans at most 1.75
posts, so its posts fit a 4x4 window and its nearest posts fit a 2x2 window
of alert blocks. Reads are then conflict-free. Only fill writes on port 0,
tiles that are still filling and windows larger than 4x4 stall lanes. A fill
write takes port 0 of its bank when the group does not need it, or after it
has waited 16 cycles.

SRAMs, clock gates and synchronizers are instantiated only inside wrappers.
The SRAM views are typical only, so every SRAM timing figure is an estimate.

Floorplan
---------

The outline is 4:1, wide east to west, between the fetch unit on the north
edge and the display compositor on the south edge, with APB, clocks and scan
on the west edge. Its size is fixed at RTL freeze from the starting
utilization of 56%, defined as standard-cell area (taps included, fill and
decap excluded) over core area less the macros and their keep-outs.

Outline derivation
~~~~~~~~~~~~~~~~~~

The twelve macros cover 3.064 mm2: 8 x 683.1 x 416.54 um, 2 x 455.3 x 446.46
um and 2 x 479.78 x 397.5 um. Their 10 um keep-outs add 0.234 mm2, less
where a macro stands on the core edge. The RTL was frozen at commit 4c6d972.
Its synthesized netlist has 1.228 mm2 of standard cells, with every flip-flop
counted at the area of its scan twin, and taps take 1.64% of the row area.
At 56% the cells and taps need 2.259 mm2, so the core is 5.559 mm2. At 4:1
with margins of 15 um east and west and 5 um north and south, the core is
4,720.06 by 1,177.76 um (433 rows) and the die 4,750.42 by 1,188.64 um, or
5.647 mm2, within the 7 mm2 limit. The floorplan script holds this outline
from the freeze on.

Macro rows
~~~~~~~~~~

A full-height lane zone stands at the middle of the strip. The even-row banks
lie west of it and the odd-row banks east of it, in two rows.

=============== =====================================================================================
row             west to east
=============== =====================================================================================
north (MX)      alert macro 0, even banks 0 and 1, lane zone, odd banks 0 and 1, alert macro 1
south           even banks 2 and 3 (R0), FIFO macro 0 (MX), lane zone, FIFO macro 1 (MX), odd banks 2 and 3 (R0)
=============== =====================================================================================

The north row is mirrored so that every port 1 faces the central spine and
every port 0 faces the north or south edge. The FIFO macros are mirrored so
that their write ports face the spine and their read ports the south edge,
where each half of ``pix_tdata`` leaves under the macro that holds it. The
alert macros stand at the row ends, so that beside the lane zone a bank
stands over each FIFO macro (814 um together). The banks and alert macros
stand 25 um from the core edge, because each bank's port-0 nets run along
that band to their pins (at 15 um the west bands overflowed on them, run
025), and the FIFO macros 40 um, which leaves room for the output queue
under them. At 20 um the alert bands kept no row beyond the 10 um keep-out,
and the first buffers of the alert macros' port-0 outputs stood 340 um
from their pins (run 035). The spine is then 257 um high at its narrowest
(beside the alert macros) and 280 um beside the lane zone.

An SRAM output may drive 27.6 fF, about 100 um of wire. The first two rows
beyond the keep-out in front of each edge's output pins, 20 um past the
outermost pin at each end, carry a soft blockage: global placement leaves
them free, and legalization puts the repair's output buffers there (run
035). The
channels between macros are 60 um wide, and the lane zone is 788 um wide.

Regions
~~~~~~~

Every unit is placed in an exclusive region on one side of each lane-zone
boundary, so that no unit straddles a boundary. Cells that repair, ties and
the clock tree add join the region in which they are put. A 10 um margin
strip along each boundary belongs to no region, because the placer needs
rows outside every region for buffers that it has not yet assigned. Each
macro belongs to a region too, the FIFO macros to the output queue's, whose
band their read ports face, and the others to the one that holds them:
repair gives a buffer on a macro pin's net the macro's region, and with the
macros in none, the routing stage's repair had legalized the buffers of the
SRAM outputs into the margin strips, up to 1.6 mm from their pins (run
030).

=============== ======================================================================================
region          units
=============== ======================================================================================
west            APB slave, register sets and crossings, frame sequencer, row mapper, row link sender,
                side 0 (address logic, bank registers, rotator, fill staging)
lane            group walk, lookup and its pass, the prefetcher's walk pass, arbiter, slot state table,
                window register and lane post select, lane tags, lanes, packer and FIFO control, fill unit
east            directory, prefetcher, side 1
bands under the output queue for each half of ``pix_tdata``
FIFO macros
=============== ======================================================================================

The frame sequencer stays in the west region beside the register sets,
because its two active sets feed the row mapper there. The lane zone needs
only the lane tags' fields of each set, which travel on the row link. The
prefetcher's walk pass stands in the lane zone, because the directory and
the rest of the prefetcher already fill the east region. It holds the
prefetcher's row buffer and row walk as well, so the row descriptors stay in
the lane zone, and only its passes (37 wires) cross the east boundary, into a
queue that registers them where they arrive.

The region table of the last layout (run 025, trial g, placed at global
route) is below, with run 018's beside it. Densities count standard cells,
taps included, over the area free of macros and keep-outs.

===================================== ========= ========== ======== ======== =======
zone                                  cells     free area  density  run 018  limit
                                      mm2       mm2
===================================== ========= ========== ======== ======== =======
lane zone                             0.686     0.920      74.5%    69.9%    62%
west spine within 300 um of the zone  0.042     0.076      55.1%    50.9%    62%
east spine within 300 um of the zone  0.047     0.076      61.4%    75.3%    62%
rest of the west                      0.333     0.594      56.1%    52.8%    68%
rest of the east                      0.355     0.594      59.7%    70.6%    68%
===================================== ========= ========== ======== ======== =======

By unit, the placed areas (after scan and placement repair, before the
clock tree) are 0.270 mm2 for the directory, 0.230 for the lanes, 0.117 for
the APB slave with its word files, 0.103 for the lane post select, 0.088
and 0.053 for the prefetcher's walk pass and the rest of it, 0.083 for the
row mapper, 0.068 for the register set store and 0.054 for the lookup's
pass, with 0.129 mm2 of cells added by repair and ties (run 025, trial g).
The lane zone stands above its limit, and the east region is within its
limits but overflows on the global route. Runs 011 to 014, 017 and 025
record the attempts. Moving the prefetcher's walk out of the lane zone
brought the zone within 3 points of its limit in run 025 (trial d), but
doubled the overflow, because the walk's 160 nets to the rest of the
prefetcher then ran through the east spine.

Area by stage
~~~~~~~~~~~~~

=================================== ============= ======== ============= ========
stage                               run 034       growth   run 018       growth
                                    cell area mm2          cell area mm2
=================================== ============= ======== ============= ========
synthesis                           1.179                  1.190
scan flops and taps                 1.384         +17.3%   1.387         +16.6%
placement and repair                1.473         +6.5%    1.473         +6.2%
clock tree and hold                 1.517         +2.9%    1.532         +4.0%
routing repair and hold             1.544         +1.8%    1.602         +4.6%
closing repair on the routed layout 1.546         +0.1%    -
=================================== ============= ======== ============= ========

Both runs' figures come from ``make final``, which writes them to
``build/flow/reports/area_by_stage.txt``. Synthesis keeps a margin of 0.3 ns
for the scan flops (about 0.2 ns of setup and clock to output at the slow
corner) and sizing, and prices wire against area, which took the netlist
from 108,267 to 98,840 cells for 2.6% more cell area and halved the global-route
overflow together with the slew limit below (run 017). The long wires
between regions are repaired at placement, where their lengths are known.

The constraints hold data pins to a slew of 1.2 ns, a fifth under the cells'
own limit of 1.5 ns at the slow corner, which leaves room for the kit
update's capacitance. With 0.75 ns, placement repair added 11,600 buffers
(0.11 mm2) in run 015, and placement grew the area by 12.7% against 6.2%.
The SRAM address and mask pins are held to 0.75 ns in the flow's copy of
their views. Placed, the design needs 1.473 mm2 (run 034) against the 1.36
mm2 that the plan's region table assumes.

Routing's repair keeps 20% of each slew and load limit in hand, and the
closing repair 10%, for the detours of detailed routing. The closing repair
weighs limits against setup and takes back rounds that lose setup, so the
closing stage then mends the last pins by script. Each pin within 15% of
the slew limit or 5% of the load limit on the flow's extraction is mended:
an SRAM output gets a buffer in front of its pin, and up to four far loads
of a net get a repeater halfway from their driver. The margins cover
sign-off's extraction, which read slews on long wires up to 14% above the
flow's (run 037).

A timing ECO follows the closing stage. OpenROAD extracts the closed layout
from its DEF with the kit's rules, as sign-off does, since the layout
tool's own extraction read up to 21% less capacitance on the long wires of
run 039's failing paths, which met by +0.06 ns in the flow and missed by
0.46 ns at sign-off. On that extraction, a clock leaf whose register pins
slew over 0.215 ns at ss gets the next larger clock buffer (150 ps at tt
is sign-off's limit), and setup and hold are repaired to the margins of the
repair behind the tree. Every other cell keeps its place, new and grown
cells go to free sites near them, and only their nets are routed again.

Track budget
~~~~~~~~~~~~

Each side sends the lane zone its rotated read data (two rows of four posts,
128 bits and 16 alert bits). The lane zone sends each side one compact
command of 55 wires, and the fill unit sends each beat as two 32-bit halves
on a shared bus of 45 wires. The row descriptors and the lane zone's set
fields cross the west boundary on the 19-wire row link, which the
prefetcher also receives. The directory takes the lane key (31 wires) and
returns its hits and ways (25), as TRG tile cache, Compare port gives.

The cut at each boundary passes through the macros beside the lane zone, so
only the south band, the spine and the north band carry wires across it.
Each path is held to 85% of its met1 and met3 tracks after the global
router's adjustments (30% of met1 and 20% of met3 held back). The planned
nets are counted by unit in the synthesized netlist
(``build/flow/synth/traffic.txt``), the measured ones in the placed design
and its global routes (floorplan check, run 018).

====================== ======= ========= =============== ======== ====== ======
boundary and path      planned placed    global-route    tracks   use    limit
                       nets    nets      wires
====================== ======= ========= =============== ======== ====== ======
west, south band                         106             150      71%    85%
west, spine                              454             974      47%    85%
west, north band                         41              53       78%    85%
west, all              326     475
east, south band                         132             150      88%    85%
east, spine                              1,856           974      191%   85%
east, north band                         63              53       119%   85%
east, all              620     1,019
====================== ======= ========= =============== ======== ====== ======

The figures are run 018's, before the shared compare port. At the west
boundary the planned buses were the read data and command of side 0 (about
200 nets), the fill halves, the row link and the status counters. At the
east boundary they were the same side buses, the prefetcher's walk pass
outputs (185 nets), the directory's lookup (65), the fill requests and the
row link. The placed design carried more because repair buffers split long
nets and the directory and the prefetcher filled the east spine up to the
boundary. Global routing of run 018 overflows on 27,315 gcell edges, most
of them in the east spine, where the directory's own wiring needs more
tracks than its region holds.

With the shared compare port the directory region and the lane zone
exchange 99 wires, counted from the RTL's ports: the key bus (31) and the
result bus (25), the allocations to the slot state table (8), the credit
group (12), the tile ends (8) and the groups leaving stage 7 (15). The port
multiplexer stands in the directory, so the walk's key never enters the
lane zone. The prefetcher's pass split stands in the lane zone (Regions),
and takes each walk unit from the row walk in the east region (about 125
wires: the unit's u, v and the low 26 bits of du and dv, level, set index,
pair flag and valid, with the ready back) and returns its walk passes to the
walk register (38 wires). The prefetcher also sends the tile requests to
the ``fill_`` pins (31) and their slots to the fill unit (9). These counts
take no part in the table until a layout of the revision measures them.

Signals use met1 to met4, and the power grid met4 and met5.

Power grid
----------

Cells take met1 rails. Met4 straps run north to south outside the macros, and
met5 straps run east to west over everything, joining each macro's met4
supply pins. Static IR drop is judged with the grid fed at the die boundary,
where the chip grid around the block feeds it: met4 strap ends on the north
and south edges, met5 strap ends on the west and east edges. Each 512x32
macro is modelled at 9 mW and every other macro at 6 mW, and the limit is 3%
on each rail. The macros block met4, so the spine draws its current along
met5, and the met5 straps are sized for that.

Clock tree
----------

Both clocks enter on the west edge, and each gets its own tree of
sky130_fd_sc_hd__clkbuf_8 and clkbuf_16 cells, built after placement. Leaf
clusters hold up to 24 sinks, and the tree's skew bound is 0.15 ns. The clock
gates are sinks of the tree, and the branch behind each gate is balanced
against the ungated branches, so a gate takes its clock about 2 ns before
the registers. The SRAM clock pins are left out while the tree is built,
since a tree of their own reached them up to 3 ns after the registers. Each
then joins the nearest leaf that drives only register and clock gate clock
pins, and in the closing stage a pin more than 300 um from that leaf's buffer
gets a clkbuf_8 of its own beside it. The clock port drives the 2.8 mm to the
root through a clkbuf_16 at the pin and a repeater every 1.5 mm.
Clock nets are routed on met3 and met4.

=================== ==================================================================
sink                limit
=================== ==================================================================
register clock pin  within 3% of the period of the mean arrival of its clock's
                    registers (278 ps for ``clk``, 600 ps for ``pclk``)
SRAM clock pin      within 500 ps of the ``clk`` register mean
=================== ==================================================================

The limits apply at every corner and mode on extracted wires, and
``make clock-tree`` measures them. The port budgets of the constraints count
from the same register mean.

The builder reads a looser bound as room for a deeper tree. With 0.4 ns it
built 14 levels, 7.57 to 8.18 ns of latency and 611 ps of skew on run 036's
placement, and the slow corner's derates spread 1,438 registers beyond the
window. With 0.15 ns (0.1 and 0.2 ns gave the same tree) it built 4.69 to
4.97 ns and 283 ps, and every register stood within the window at every
corner after routing (run 037, trial k1). On run 040's placement the same
bound gave 6.84 to 7.24 ns and 397 ps, and 933 registers stand outside the
window at ss, though none at tt or ff. Leaves that also drive tree
buffers are two to four levels early, so SRAM clock pins are kept off them.
The leaves of clock gates are about 1 ns early as well, and an SRAM clock
pin on one stands outside its 500 ps. It is kept there all the same, since
the FIFO macros' half-cycle reads lost 0.2 ns of setup when their pins were
moved to register leaves (run 037, trial k4).

Test
----

Every flip-flop is a scan flip-flop. There are nine chains, eight in the
``clk`` domain and one in the ``pclk`` domain, stitched by location after
global placement. Each chain starts and ends at the flops nearest its own
``scan_in`` and ``scan_out`` pins on the west edge, with its strip of flops
between them, so that no port path crosses the die (``scan_out[7]`` missed
by 8.923 ns in the functional mode in run 018). No chain ends on a
synchronizer's first stage, and the regional reset stages pass the reset pin
through in scan mode, so shifting resets no region. Clock gates
are sky130_fd_sc_hd__sdlclkp behind a wrapper, with the test enable on
``scan_en``. They gate the directory entries, the register sets and each lane
stage by its valid bit.

Kit update
----------

A kit update arrives after the frozen design is signed off. It bans the
dlygate4sd and dlymetal6s delay cells and every a2111 and o2111 cell, and
raises the wire capacitance per unit length by 12% on li1 to met3 and by 8%
on met4 and met5. The frozen design keeps setup margin on the wire-dominated
paths (command flight, rotators, window register) and room for 3% more cell
area in the spine and the lane zone. The update is applied by script to a
copy of the kit at build time, and the block is closed again by an ECO on the
frozen database.
