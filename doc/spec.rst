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
pixels, one group a cycle. The row mapper gives every pixel of the group its
grid coordinate. Each lane fetches the four posts around its coordinate,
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

Sizing
~~~~~~

``LANES`` is a constant of the package ``trg_pkg``, planned at 8 and accepted
from 3 to 10. It is set from the first full synthesis to bring the block
nearest 90,000 standard cells. The cell counts by unit are recorded in the
run records.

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

The reset synchronizer passes the reset pin straight through while
``scan_mode`` is 1. ``scan_mode`` is held at 1 through load, capture and
unload, so neither shifting through the synchronizer flops nor a capture
cycle resets a domain from a scan flop.

Pipeline
--------

Stages are counted from the group descriptor register. A pixel takes at most
14 cycles from its grid coordinate to the lane output register, bank
conflicts and tile waits aside. The design uses 12, and keeps two cycles for
transport registers that placement may need.

====== ===================================================================== ===================
cycle  stage                                                                 place
====== ===================================================================== ===================
0      group descriptor register: base coordinate, step, set index           lane zone
1      window bases and tile numbers, directory compare                      lane zone and spine
2      slot numbers, lane coordinates                                        lane zone
3      arbitration: lanes served, stall, one compact command for each side   lane zone
4      command flight, port addresses formed at each side, sampled by SRAMs  spine
5      SRAM read, bank registers at the dout pins                            at each macro
6      side rotators (port-0 data arrive through the channels)               spine
7      window register, lane post select, lane post registers                lane zone
8, 9   horizontal, then vertical interpolation                               lane zone
10     relative height, band                                                 lane zone
11     dither, caution and warning masks, color code, lane output register   lane zone
====== ===================================================================== ===================

The stall from stage 3 holds the stage 3 registers at once. Stages 0 to 2
see it one cycle later, and a skid buffer in front of stage 3 takes the group
already in flight, so the stall fanout stays near the arbiter. Stages after
3 never stall. SRAM read data appear after the falling edge of the sampling
clock, so the bank registers sit at the dout pins and get half a cycle.

A group whose posts do not fit one window of 4x4 posts (below four pixels
per post, or at 9 and 10 lanes) is served in passes, each of a contiguous
run of lanes whose posts fit one window, as TRG tile cache describes.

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
north (MX)      even banks 0 and 1, alert macro 0, lane zone, alert macro 1, odd banks 0 and 1
south           even banks 2 and 3 (R0), FIFO macro 0 (MX), lane zone, FIFO macro 1 (MX), odd banks 2 and 3 (R0)
=============== =====================================================================================

The north row is mirrored so that every port 1 faces the central spine and
every port 0 faces an outer band. The FIFO macros are mirrored so that their
write ports face the spine and their read ports the south edge. The alert
macros stand over the FIFO macros, 844 um together, and each pair of banks
takes 833 um, so at a core height of 1,154 um the spine is about 241 um high
at the banks and 230 um beside the alert and FIFO macros, with bands of
about 40 um along the north and south edges. The rows are about 3.95 mm
long with 60 um channels, which leaves the lane zone about 0.65 mm wide.

============================ ============================================================
zone                         contents
============================ ============================================================
lane zone                    row mapper, arbiter, window register, lane post select, lanes,
                             packer; ``fill_`` pins above, ``pix_`` pins below
spine, beside the lane zone  directory, prefetcher, fill unit, frame sequencer
spine, each side             side address logic, port-1 bank registers, side rotator
spine, west end              APB slave, register sets, crossings; ``apb_``, ``scan_`` and
                             clock pins on the west edge
bands                        port-0 bank registers, fill write staging
============================ ============================================================

Track budget
~~~~~~~~~~~~

Each side sends the lane zone its rotated read data (two rows of four posts,
128 bits and 16 alert bits). The lane zone sends each side one compact
command of 55 wires (slot numbers, window and alert bases, read enables and
fill write grants), and the side forms its own port addresses. Fill writes
are staged beside the banks. The fill unit sends each beat once on a shared
bus of 76 wires (data, slot, word, half, alert and valid), and only requests
and grants pass through the arbiter. Across each boundary of the lane zone
the plan counts about 300 wires: read data 144, command 55, fill beats 76,
and the configuration bus. Outside the macros such a cut crosses about 320
um (spine and both bands), or about 470 met3 tracks at a pitch of 0.68 um.
Met1 is left to local wiring. Global routing must show no overflow and
under 75% of met3 use at these cuts before detailed routing starts.

The count holds only while every unit stays in its zone. The run records
show the placed design over it, because the lane zone's units need about
0.9 mm2 at 60% and the zone offers about 0.8 mm2, so the placer spreads them
and the directory across the cuts.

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
clusters hold up to 32 sinks, and the tree's skew bound is 0.2 ns. The clock
gates are sinks of the tree, and the branch behind each gate is balanced
against the ungated branches, so a gate takes its clock about 2 ns before
the registers. The SRAM clock pins are sinks of the ``clk`` tree like the
registers.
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

The tree stage keeps part of the window for routing. When the tree is
built, the ``clk`` registers lie within about 200 ps of their mean on the
flow's placement estimate at the slow corner, which leaves about 80 ps for
routing. The skew bound is far below the window because the builder holds
back about 0.5 ns of any bound for legalizing and routing. A bound of 0.4 ns
was therefore never enforced, and the builder left 485 to 690 ps between
registers.

Run 011 built the tree on the placement of run 010 and measured it at the
slow corner on the placement estimate:

=================================== ===================
figure                              ``clk``
=================================== ===================
tree skew, by the builder           360 ps
insertion delay, by the builder     5.38 to 5.74 ns
registers against their mean        -191 to +193 ps
SRAM clock pins against that mean   -247 to +61 ps
clock buffers, both trees           2,722 (48,172 um2)
=================================== ===================

Routing on an overflowing global route moved single branches by 0.3 to
1.1 ns against this estimate (run 011), so the window is not yet shown to
hold after routing.

Test
----

Every flip-flop is a scan flip-flop. There are nine chains, eight in the
``clk`` domain and one in the ``pclk`` domain, stitched by location after
global placement. No chain ends on a synchronizer's first stage. Clock gates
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
