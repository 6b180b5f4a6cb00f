TRG interface
=============

The terrain raster generator (``trg``) renders the heading-up terrain layer of
up to six display heads into a stream of 8-bit color codes. It has four
interfaces: the fill link to the terrain database fetch unit on the north
edge, the pixel stream to the display compositor on the south edge, APB3
configuration on the west edge, and scan. This page gives what is seen at the
ports and registers, and is the reference for verification.

Ports
-----

All ports are synchronous to ``clk`` unless the table says otherwise.

================== ===== ====== ==========================================================
port               dir   width  function
================== ===== ====== ==========================================================
clk                in    1      core clock, 108 MHz
rst_n              in    1      core reset, active low, asynchronous assertion
pclk               in    1      APB clock, 50 MHz, asynchronous to ``clk``
presetn            in    1      APB reset, active low, asynchronous assertion
fill_req_valid     out   1      tile request valid
fill_req_ready     in    1      fetch unit takes the request
fill_req_tile_x    out   13     tile column (post x divided by 8)
fill_req_tile_y    out   13     tile row (post y divided by 8)
fill_req_level     out   3      map level of the requesting head
fill_rsp_valid     in    1      response beat valid
fill_rsp_ready     out   1      beat taken
fill_rsp_data      in    64     response beat
fill_rsp_last      in    1      last beat of a tile
pix_tdata          out   64     eight color codes, leftmost pixel in bits 7:0
pix_tvalid         out   1      beat valid
pix_tready         in    1      compositor takes the beat
pix_tlast          out   1      last beat of a row
pix_tuser          out   1      first beat of a frame
pix_tdest          out   3      head of the beat
apb_psel           in    1      APB3, on ``pclk``
apb_penable        in    1      APB3, on ``pclk``
apb_pwrite         in    1      APB3, on ``pclk``
apb_paddr          in    12     byte address, bits 1:0 ignored, on ``pclk``
apb_pwdata         in    32     on ``pclk``
apb_prdata         out   32     on ``pclk``
apb_pready         out   1      on ``pclk``
apb_pslverr        out   1      on ``pclk``
scan_en            in    1      scan shift enable, 0 in functional operation
scan_mode          in    1      scan test mode, held at 1 through load, capture and unload
scan_in            in    9      chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``pclk``
scan_out           out   9      chain outputs
================== ===== ====== ==========================================================

``scan_mode`` and ``scan_en`` are 0 in functional operation. While
``scan_mode`` is 1 the reset synchronizers pass ``rst_n`` and ``presetn``
straight through, so that neither shift nor capture resets a domain from a
scan flop. ``scan_en`` selects shift in every scan flop and enables every
clock gate.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-stage synchronizer in
its own domain. The core's reset then reaches each of its three regions (the
west spine, the lane zone and the east region) through a two-stage regional
stage, which the pin clears directly and which releases two ``clk`` edges
after the synchronizer, so every region leaves reset on the same edge, four
``clk`` edges after ``rst_n`` rises. Both clocks must run while either reset
is low.

The lengths below and the transfer times in Commit and transfer hold at the
rated clocks, ``clk`` at 108 MHz and ``pclk`` at 50 MHz. With slower clocks
``presetn`` must be held for at least four ``clk`` cycles and ``rst_n`` over
at least two ``pclk`` rising edges, if these are longer, and the transfer
times scale with the clock periods.

=========== ========================= ==================================================================
reset       minimum length            what it must clear
=========== ========================= ==================================================================
``presetn`` 40 ns                     The core must drop or take the word or enable vector in its
                                      request synchronizer and clear its acknowledge, which takes four
                                      ``clk`` cycles (37.0 ns).
``rst_n``   50 ns                     The APB side must see the core in reset at two ``pclk`` edges, so
                                      that it sends every committed set again and forgets any
                                      acknowledge from before the reset. Any 50 ns holds two edges. The
                                      regional stages are cleared by the pin itself, so they add no
                                      length, only two ``clk`` cycles to the release.
=========== ========================= ==================================================================

The handshakes behind these figures are described in TRG register set
transfer, Minimum reset length.

========================= ==================================================================
event                     outcome
========================= ==================================================================
``rst_n`` alone           The core stops at once. ``pix_tvalid``, ``fill_req_valid`` and
                          ``fill_rsp_ready`` are 0 while ``rst_n`` is low and until the
                          regions leave reset, four ``clk`` edges after it rises. The tile cache, the output FIFO and the fill status
                          counters are cleared, and the core holds no register set. A set that
                          was partly sent is dropped. The APB registers keep their values.
                          After release every committed set is sent again from its committed
                          registers, so a write that was not committed is never sent, and no
                          frame starts until every enabled head has a set. The fetch unit must
                          be reset with ``rst_n``.
``presetn`` alone         ``CTRL`` and ``COMMIT`` return to 0 and every per-head register reads
                          0 until it is written. A set in transfer is either taken whole or
                          dropped, and the order is free. The core ignores the APB side until it
                          leaves reset, keeps the sets that it holds and goes on rendering.
                          When the APB side leaves reset, ``CTRL`` (0) is sent to the core, so
                          no frame starts after that until ``CTRL`` is written. No set is sent
                          again after a later ``rst_n`` until the head is committed again.
                          ``STATUS`` bits 5:0 and ``FILL_STATUS`` read 0 until the first status
                          snapshot after the release, within seven ``pclk`` cycles of it (five
                          when every synchronizer resolves in time). ``STATUS`` bit 8 reads 1
                          from one ``pclk`` cycle before that snapshot, or two when the status
                          request's synchronizer resolves an edge later than the one that sees
                          the core out of reset.
both                      Each domain as above. Rendering starts once a set has been
                          committed for every enabled head.
access after release      An APB access in the first ``pclk`` cycle after ``presetn`` is
                          released completes normally. ``apb_pready`` is 0 until the
                          synchronizer has released, so such an access takes up to two wait
                          states. An access under way while ``presetn`` is low waits with
                          ``apb_pready`` at 0 and completes after the release in the same way. The first beat after ``rst_n`` is
                          released is taken on the fill link once ``fill_rsp_ready`` is 1.
========================= ==================================================================

Fill link
---------

A tile is 8x8 posts. Tile (tx, ty) holds posts x = 8 tx .. 8 tx + 7 and
y = 8 ty .. 8 ty + 7 of the map level that ``fill_req_level`` names. The
block raises ``fill_req_valid`` with the tile number and level, and the
request is taken in a cycle where ``fill_req_ready`` is 1. Up to 16 requests
are outstanding. Responses return in request order as 18 beats:

========== ===================================================================
beat       contents
========== ===================================================================
0 to 15    elevation. Beat b holds row b / 2, posts (b mod 2) * 4 to
           (b mod 2) * 4 + 3. Post k of the beat is in bits 16 k + 15 : 16 k,
           a signed 16-bit elevation in feet.
16, 17     alert bits. Beat 16 holds posts 0 to 31 and beat 17 posts 32 to 63
           of the tile in row-major order. Post p is in bits 2 p + 1 : 2 p of
           its beat, bit 0 caution and bit 1 warning.
========== ===================================================================

``fill_rsp_last`` marks beat 17. A beat with ``fill_rsp_last`` always ends a
tile. If it arrives on an earlier beat, or no beat 17 carries it, the tile
is marked bad: beats after the eighteenth are discarded until the one with
``fill_rsp_last``, and the next beat is beat 0 of the next tile. A bad tile
is valid in the cache, and every pixel whose posts lie in it is drawn with
the no-data code. A beat that arrives with no request outstanding is
discarded. Both events are counted in ``FILL_STATUS``. ``fill_req_valid``
stays 1, with the same tile and level, until the request is taken. A request
is outstanding from the cycle after ``fill_req_ready`` takes it, so the first
beat of a response may come at the earliest in the next cycle. A beat that
follows the last beat of every outstanding response waits, with
``fill_rsp_ready`` at 0, until that tile has been written. It is then taken
as the first beat of a newer request's response, or discarded and counted if
none is outstanding. The fetch unit
must send no beat without a request. A stray beat while a request is
outstanding cannot be told apart from that request's response and is taken
as its beat.

The throughput bar holds for a fetch latency (from the request to the first
beat of its response) of up to 500 cycles, with the fetch unit returning one
beat a cycle.

Pixel stream
------------

The stream is AXI4-Stream with one beat of eight pixels. Each frame is sent
row by row from the top row, each row left to right. ``pix_tuser`` marks the
first beat of a frame, ``pix_tlast`` the last beat of each row, and
``pix_tdest`` gives the head on every beat of the frame. Beats are never
reordered or dropped, and ``pix_tvalid`` is held with stable data until
``pix_tready``.

Registers
---------

The APB slave answers in the access phase without wait states. An access
to an address that no register holds, or a write to a read-only register,
completes with ``apb_pslverr`` and has no effect, and a read returns 0.

Global registers:

======= ============ ====== ========================================================
offset  name         access fields
======= ============ ====== ========================================================
0x000   CTRL         RW     5:0 head enable (reset 0)
0x004   STATUS       RO     5:0 head holds a set in the core, 8 core out of reset
0x008   COMMIT       RW     write: a 1 in bit h commits head h. read: 5:0 commit
                            pending
0x00C   FILL_STATUS  RO     15:0 responses discarded, 31:16 tiles marked bad
                            (saturating, cleared by ``rst_n``)
0x010   ID           RO     7:0 lanes, 15:8 heads, 31:16 0x5452
======= ============ ====== ========================================================

Per-head registers, at 0x100 + 0x40 h for head h = 0 to 5. A write goes to
the head's staged registers, and a read returns them. A commit copies the
staged registers of the head into its committed registers, which are then
sent to the core and used from the head's next frame start after they
arrive.

======= ============ =======================================================================
offset  name         fields
======= ============ =======================================================================
0x00    POS_X        31:0 own-ship x in posts, unsigned, 16 fraction bits
0x04    POS_Y        31:0 own-ship y in posts, unsigned, 16 fraction bits
0x08    TRIG         15:0 sine of the heading, 31:16 cosine, signed, 14 fraction bits
0x0C    SCALE        15:0 posts per pixel, unsigned, 14 fraction bits; 18:16 map level
0x10    ALTITUDE     15:0 own altitude in feet, signed
0x14    ORIGIN       10:0 own-ship column, 26:16 own-ship row
0x18    SIZE         10:0 width (multiple of 8, 8 to 1280), 26:16 height (1 to 1024)
0x1C    BAND_A       15:0 red floor, 31:16 yellow high-density floor (feet, signed)
0x20    BAND_B       15:0 yellow low-density floor, 31:16 green high-density floor
0x24    BAND_C       15:0 green low-density floor
0x28    DENSITY      4:0 red, 12:8 yellow high, 20:16 yellow low, 28:24 green high
                     (0 to 16 dots of 16)
0x2C    DENSITY_B    4:0 green low
======= ============ =======================================================================

``CTRL`` and ``COMMIT`` reset to 0. A per-head register reads 0 after
``presetn`` until it is written, and a commit sends 0 for every register of
the head that has not been written since ``presetn``. Bits that the table
does not define read 0 and ignore writes. Every field is held in the core as written. The
thresholds must decrease from red to green low for the bands to have their
usual meaning, but the block does not check this.

Commit and transfer
~~~~~~~~~~~~~~~~~~~

A write to ``COMMIT`` is judged in its setup phase. A 1 in bit h for a head
whose earlier commit is still pending makes the whole write complete with
``apb_pslverr``, and no head is committed. Otherwise every head named is
committed at the end of the access phase, and its ``COMMIT`` bit reads 1 from
then until the head's set has been sent whole.

A committed set is sent as twelve words in register order, one handshake a
word, through one channel that all heads share. Heads waiting for the channel
are served in round-robin order. A set takes 1.65 to 2.35 us when every
synchronizer resolves in time and at most 3.05 us otherwise. The core holds
the set at most 28 ``clk`` cycles after its last word, and a frame of the
head that starts after that uses it. A commit is therefore in use in the
core at most 3.3 us after its access phase when no other set is waiting, and
at most 18.6 us when the sets of all five other heads are sent first, as
after ``rst_n``. A ``CTRL`` write reaches the core's enable vector at most
0.34 us after its access phase, when the channel has just begun to send
the value before it, and the next head choice uses it.

The phases of a head's transfer are: queued, word k in transfer
(k = 0 to 11, from the cycle in which it is loaded for sending to the end of
its handshake), and copied in the core. Every access to the head has the same
outcome in every cycle of a phase:

=============================== ==========================================================================
access to head h                outcome during its transfer
=============================== ==========================================================================
write of a per-head register    Writes the staged register only, without wait states. The transfer
                                carries the committed registers, so the write is sent with the next
                                commit.
read of a per-head register     Returns the staged register, without wait states, and has no effect on
                                the transfer.
read of ``COMMIT``              Bit h reads 1 while the head's commit is pending, and 0 during a transfer
                                that only sends a committed set again after ``rst_n``.
commit while pending            Completes with ``apb_pslverr`` and has no effect.
commit while the set is sent    Accepted. The committed registers take the staged ones at the end of
again after ``rst_n``           the access phase. The word being sent, or loaded for sending at that
                                edge, is still sent from the older set, and the head is then sent
                                again from word 0 with the new set. If that word was word 11, the core
                                takes the older set whole and then the new one. Otherwise it drops the
                                older set.
``rst_n``                       The core drops what it holds of the set. Once the core is out of
                                reset, the head's committed set is sent again from word 0.
``presetn``                     Ends the transfer. A set whose word 11 the core had already taken,
                                or takes within three ``clk`` cycles, is used whole, and any other is
                                dropped.
=============================== ==========================================================================

Pixel function
--------------

Heads are rendered one frame at a time in round-robin order over the enabled
heads that hold a set. After ``rst_n`` the first frame is of the
lowest-numbered enabled head. Each next head is chosen, and its set taken,
when the frame before the current one has left the lanes, from the enabled
heads that hold a set then. A frame of head h uses one committed set for all its
pixels. Where a commit meets the frame start, the order is free: the frame
uses either the earlier set or the new one, never a mixture.

Screen pixel (c, r), column c from the left and row r from the top, is
mapped to the grid point

.. code-block:: text

   ku = (scale * cosine) >>> 12          (signed, 16 fraction bits)
   kv = (scale * sine) >>> 12
   dc = c - origin_column
   dr = origin_row - r
   u  = pos_x + dc * ku + dr * kv         (modulo 2^32)
   v  = pos_y + dr * ku - dc * kv         (modulo 2^32)

Here ``>>>`` is an arithmetic shift. Post coordinates are
x = u[31:16] and y = v[31:16], with the fractions fx = u[15:8] and
fy = v[15:8]. The grid wraps modulo 65536 posts on both axes.

The elevation is interpolated from the four posts E(x, y), E(x+1, y),
E(x, y+1) and E(x+1, y+1):

.. code-block:: text

   top    = E(x, y)   + (((E(x+1, y)   - E(x, y))   * fx) >>> 8)
   bottom = E(x, y+1) + (((E(x+1, y+1) - E(x, y+1)) * fx) >>> 8)
   h      = top + (((bottom - top) * fy) >>> 8)
   rel    = h - altitude

The band is the first of red, yellow high, yellow low, green high and green
low whose floor rel reaches (rel >= floor). A pixel with no band is black.
A pixel in a band is lit when D[r mod 4][c mod 4] < density of the band,
with the ordered dither matrix

.. code-block:: text

   D = ( 0  8  2 10
        12  4 14  6
         3 11  1  9
        15  7 13  5 )

The alert bits are those of the nearest post, (x + fx[7], y + fy[7]).

=============================================== =================
condition, first that holds                     color code
=============================================== =================
a post of the four or the nearest post is in a  0x0F no data
bad tile
warning bit                                     0x05 warning
caution bit                                     0x04 caution
lit in red                                      0x03 red
lit in yellow high or yellow low                0x02 yellow
lit in green high or green low                  0x01 green
otherwise                                       0x00 black
=============================================== =================
