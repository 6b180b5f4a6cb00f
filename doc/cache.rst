TRG tile cache
==============

The tile cache holds the elevation posts and alert bits that the lanes read.
It is filled over the fill link by a prefetcher that walks each screen row
ahead of the lanes, and it is read by the post fetch pipeline, stages 1 to 7
of the pipeline in the specification. This page gives the cache protocol,
the pipeline that reads it and what the pipeline hands to the lanes. The
sub-block that holds all of it is ``post_fetch``.

Memories and mapping
--------------------

A tile is 8x8 posts of one map level. The cache holds 128 tile slots. A
post at grid position (x, y) in slot s is stored as follows.

================== ==================== ================== =======================
memory             macro                word               position in the word
================== ==================== ================== =======================
elevation          bank {y[0], x[2:1]}  {s, y[2:1]}        half x[0] (half 0 is
                                                           bits 15:0)
alert              macro x[1]           {s, y[2:1], x[2]}  bits 2i+1:2i with
                                                           i = {y[0], x[0]}
================== ==================== ================== =======================

An elevation word holds two horizontally adjacent posts, and an alert word
holds a 2x2 block of posts aligned to even x and y. Bit 0 of an alert pair
is caution and bit 1 warning, as on the fill link. Port 1 of every macro is
a read port. Port 0 reads and also takes fill writes.

The even-row banks and alert macro 0 form the west side, and the odd-row
banks and alert macro 1 the east side. Each side forms its own port
addresses from one command of the arbiter.

Windows
-------

A lane reads the 2x2 neighbourhood of its post, (x, y) to (x+1, y+1), and
the alert bits of its nearest post. A pass of lanes is read through one
window: an elevation window of up to 4x4 posts with base (wx, wy), and an
alert window of up to 2x2 alert blocks with base block (ax, ay). Port 1
reads window rows wy and wy+1 and port 0 rows wy+2 and wy+3. For the alert
window, port 1 reads block row ay and port 0 block row ay+1. With these
rules every macro port reads at most one word a cycle.

A window spans at most two tile columns and two tile rows. The directory
set of tile (tx, ty) is (tx[0], ty[0]), so the tiles of one window fall in
different sets and each set takes one lookup for a window.

Directory
---------

The directory has four sets of 32 entries, 128 in all. Entry w of set k
describes slot {k, w}. Each entry holds:

=========== ====== ===============================================================
field       bits   meaning
=========== ====== ===============================================================
state       2      free, filling or valid
tag         27     tile_x[12:1], tile_y[12:1], map level
frame       1      set index of the frame that allocated the entry
bad         1      the tile's fill ended in error
held        1      a group at or before the SRAM read stage may still read it
last        12     group number of the last group that reads it
=========== ====== ===============================================================

A lookup of tile (tx, ty) at level l for a frame with set index f matches
entry w of set (tx[0], ty[0]) when the entry is not free and its tag and
frame equal (tx[12:1], ty[12:1], l) and f. Entries of the other set index
never match, so every frame fetches its own alert bits.

Group numbers count groups modulo 4096 from reset. The prefetcher numbers
the groups that it walks, and the pipeline numbers the groups that leave
the SRAM read stage. Both see the same sequence of groups, so the two
counts name the same group.

Entry states
~~~~~~~~~~~~

================ ============================================ ==================
from             event                                        to
================ ============================================ ==================
free             prefetcher allocates it for a missing tile   filling, held
filling          fill unit ends the tile                      valid (bad if the
                                                              tile ended in error)
valid, held      the group named by last leaves stage 5       valid, not held
valid            prefetcher's walk touches it again           valid, held, last
                                                              set to that group
valid, not held  prefetcher allocates it for another tile     filling, held
valid            the last group of the entry's frame leaves   free
                 stage 5
any              core reset                                   free
================ ============================================ ==================

A filling entry has no exit but the end of its tile, so it is never freed,
evicted or released while its fill is under way.

Prefetch walk
-------------

The prefetcher takes the row descriptors in frame and row order and walks
each row in the order in which the lanes will read it. It steps from column
0 in units of two groups (2 ``LANES`` columns) while the column is below the
row's width, and walks every lane of a unit, including lanes that the row's
width masks off in the last group. A unit whose second group lies beyond
the row's width is walked as one group. Each unit is split into walk passes
by the rule of the pass split below, with a span of six posts instead of two
and no alert block test, so that a walk pass covers at most 2x2 tiles and
usually one or two of the lanes' passes at once. For each walk pass it looks
up the tiles that the 2x2 neighbourhoods of its lanes touch, one lookup in
each set.

* A tile that matches an entry marks the entry held and sets its last
  group to the unit's last group.
* A tile that misses takes a slot in its set. The walk takes one such slot
  a cycle, in set order, and the walk pass stays at the allocate stage
  until all its tiles match or are allocated. The new entry is filling and
  held, and its tile is queued for a request.
* When every walk pass of a unit has been written to the directory, its one
  or two groups are walked, and the pipeline gains one credit for each.

The walk takes one walk pass a cycle while no pass waits, so it runs at up
to two groups a cycle and the lanes at one, and it gains on the lanes after
every wait. Every tile that a lane's 2x2
neighbourhood touches is looked up by the walk pass of its unit that holds
the lane.

Requests leave in the order of allocation, at most one a cycle, while fewer
than 16 requests are outstanding. A request is outstanding from the cycle
after ``fill_req_ready`` takes it until its tile has been written. The
walk does not wait for a request to be sent. While the request queue (16
entries) is full or a set is full, the walk pass waits at the allocate stage
and allocates nothing. It touches its matching entries when it completes.
No other pass allocates while it waits, so these entries cannot be taken
over in the meantime. The walk stops presenting passes while the credit
reaches 4,000 groups. Up to eight more groups are numbered in the walk
pipeline, and stages 2 to 5 hold at most five groups, so every group number
between stage 5 and the walk is unique.
The queue lets the walk allocate the 40 or more tiles of a new tile row at
once, so that the fetch latency overlaps the rows that the lanes still have
in the cache.

Walk pipeline
~~~~~~~~~~~~~

The walk is pipelined so that the directory compare, the allocation choice
and the entry writes each take a whole cycle.

========== =================================================================
stage      work
========== =================================================================
pass       walk pass split, tile numbers of the pass (register in the
           prefetcher's pass split)
present    tile numbers by directory set, need, level, frame and the unit's
           last group number (walk register in the prefetcher)
compare    compare of the presented pass with every entry of its sets, hit
           and way of each set (compare register, with a skid register)
allocate   spare entry of each set, allocation of the first missing set,
           completion of the pass (allocate register)
write      one-hot allocate and touch vectors that enable the entries' clock
           gates, tag and last group data, allocation to the request queue,
           pass done (write register)
========== =================================================================

The directory takes the presented pass (``walk_valid`` = 1) in every cycle in
which fewer than three passes are in flight or ``walk_done`` is 1. A pass is
in flight from the cycle after it was taken until the cycle in which the
write register reports it done with ``walk_done``. The prefetcher counts the
passes in flight by the same rule, so no ready signal is needed, and it keeps
the tiles and credit of each pass in flight until ``walk_done`` reports it.
Passes complete in the order in which they were taken. In steady state one
pass is taken, one is decided and one is written in every cycle.

An allocation or touch decided at the allocate stage is written to the
entry at the end of the next cycle. The compare of a later pass therefore
misses an allocation that is still in the write register. Every pass in the
compare, skid and allocate registers takes in the write register's
allocation in every cycle: a miss on the same tile becomes a hit on the new
entry, and a hit on the entry that the allocation takes over becomes a miss.
The spare choice leaves out every entry that the write register allocates or
touches. The allocate stage reads ``walk_can_allocate``, which counts the
allocation in the write register as a queue entry already taken.

The lane lookup sees an allocation or touch from the cycle after the write
register, and the credit of a unit from the same cycle, because the
prefetcher adds it on ``walk_done``. A lane pass therefore never relies on an
entry that its unit's walk has not yet marked held.

The row descriptors of the next frame arrive as soon as its register set is
taken, so the walk goes on from the last row of one frame into the first
rows of the next without a gap.

Allocation and eviction
~~~~~~~~~~~~~~~~~~~~~~~

A missing tile takes the lowest-numbered free entry of its set. If there is
none, it takes a valid entry that is not held, searching from a per-set
pointer that moves past each entry so taken. Free entries go first because a
released entry often holds a tile that the next row will touch again, and
the pointer spreads the evictions over the set in the order of their
allocation. An entry is held from its allocation or its last touch
by the walk until the group named by its last field has left stage 5, the
SRAM read stage. No group at or before stage 5 can read an entry that is
not held, because every group that reads an entry was walked before it was
looked up, and walking it set the entry's last field to that group or a
later one.

If the set has no such entry, the set is full. The walk then waits on that
pass and retries each cycle. Groups ahead of the walk keep moving, because
their tiles are all allocated, and each group that leaves stage 5 releases
the entries whose last group it is. A walk unit touches at most 20 tiles of
one set (one per lane), so a full set always drains to make room for the
walk pass that waits. This needs at least 2 ``LANES`` entries in a set.

Fill
----

The fill unit keeps a queue of the slots of outstanding requests. Beats
belong to the oldest request whose tile has not ended and are counted
from 0.

========== ===================================================================
beat       written to
========== ===================================================================
0 to 15    elevation. Beat b is row b/2, posts 4(b mod 2) to 4(b mod 2)+3, so
           it writes two words, both in the banks of row parity (b/2) mod 2.
16, 17     alert. Each beat is four rows of the tile, so it writes four words
           in each alert macro.
========== ===================================================================

Fill writes are staged beside the macros that they write. Each side of the
crossbar holds one staged word for each of its four elevation banks and all
eight words of a tile for its alert macro. The fill unit registers every
beat that it takes and sends it to the sides as two 32-bit halves in
consecutive cycles, bits 31:0 first. Each half travels on one half-beat bus
with the beat's slot, the word address y[2:1] within the tile, the half of
the tile row (for an alert beat, which four rows) and a flag that marks the
upper half. The bus runs along the bands beside the banks, where a whole
64-bit beat with its tags (76 wires) does not fit. An elevation beat goes to
the side of its row parity, and each half loads one bank of the beat's pair:
the lower half the bank of posts x[1] = 0, the upper half the bank of
x[1] = 1. An alert beat goes to both sides, and each side takes the posts of
its own alert macro. Alert word {y[2:1], x[2]} of the tile is staged word
{y[2:1], x[2]}, so each half of an alert beat loads two consecutive words.
The side loads the lower half one cycle after the fill unit took the beat,
and the upper half a cycle later.

The fill unit keeps the state of every staged word: whether it waits for
port 0 and for how long. A word waits from the cycle in which its half is
sent. The unit raises a request for port 0 of each bank and alert macro that
has a word waiting, and a beat is taken (``fill_rsp_ready`` = 1) only when
the words that it replaces have been written and no upper half is still to
be sent. ``fill_rsp_ready`` is therefore 0 in the cycle after every beat
that is kept, and the link carries at most one beat every two cycles, or a
tile in 36 cycles. Beats that are discarded are taken in any cycle. Beat 16
also waits for an empty alert staging, because it restarts the side's count
of alert words. The arbiter answers with grants alone, in the stage 4
command, and the side writes its staged word in that cycle. The alert words
of a macro are written in order, so the side counts them itself. A grant
comes at the earliest in the cycle after the word's half was sent, when the
side loads it, so the side always holds the word by the time the grant
reaches it.

When a tile ends, it waits at the head of the queue until every staged word
of the tile has been written, and the fill unit then sets the entry valid
and pops the queue. The next tile's beats are taken meanwhile, but a third
tile's beats wait until the first has been popped, so the staging holds
words of at most two tiles. Each staged word is marked with the parity of
its tile's place in the queue, which tells the ended tile's words from the
next tile's.

Port 0 of a bank goes to the fill write when the group in arbitration reads
nothing on that port this cycle, or when the write has waited 16 cycles.
In the second case the lanes that need the port wait one cycle.

Side buses
~~~~~~~~~~

Each side of the crossbar stands beside its banks, outside the lane zone,
and forms its own port addresses. The buses that join a side to the rest
of the pipeline are these.

============================ ====== ==================================================
bus                          wires  contents
============================ ====== ==================================================
command, arbiter to side     55     four slot numbers (28), window base wx, wy and
                                    alert base ax, ay (12), read enables of both ports
                                    (10), fill write grants (5)
half-beat, fill unit to side 45     data (32), slot (7), word (2), half, upper, alert, valid
read data, side to lane zone 144    rotated rows of both ports (128), alert bytes (16)
============================ ====== ==================================================

Nothing that belongs to one lane travels to a side. The lane positions,
fractions and alert selections go from the arbiter to the lane post select
in the lane zone.

Bad tiles
~~~~~~~~~

``fill_rsp_last`` always ends a tile.

* ``fill_rsp_last`` on beat 17 ends a good tile.
* ``fill_rsp_last`` on a beat before beat 17 ends the tile at that beat. The
  words that were not written keep whatever the slot held before.
* Beats after beat 17 without ``fill_rsp_last`` are discarded up to and
  including the beat that carries it.

In the second and third cases the tile is made valid with its bad flag set
and ``bad_count`` counts one. Every lane whose 2x2 neighbourhood touches a
bad tile gets ``bad`` = 1 in its posts, and its other fields are then of no
use. A beat that arrives while no request is outstanding is taken, discarded
and counted in ``discarded_count``. Both counters saturate at 65,535 and are
cleared by the core reset.

Frames
~~~~~~

Every entry keeps the set index of the frame whose walk allocated it. When
the group that carries ``frame_end`` leaves stage 5, every valid entry of
that set index becomes free. The frame sequencer does not start another
frame on a set index until the previous frame on it has left the lanes, so
no walk of the next frame on that index has started by then, and no entry
of the ending frame is still filling (every tile it allocated has been read).
The next frame therefore fetches every tile again with current alert bits.

Pipeline
--------

Stages are counted as in the specification. A group's data reach the lanes
in cycle 8 when it waits nowhere, as the specification's table requires.

====== ====================================================================
stage  work
====== ====================================================================
1      group register (taken from stage 0 with the lane offsets already
       formed), pass split, window bases and tile numbers of the pass
2      directory compare of the pass, slot numbers, lane positions in the
       window, port use of each lane. The pass waits here until its tiles
       are allocated and the prefetcher has walked its group.
3      arbitration: lanes served, fill writes on port 0, stall, one command
       for each side and the lane data for stage 7
4      command flight, port addresses formed at each side, sampled by the
       SRAMs at the end of the cycle
5      SRAM read, bank registers at the dout pins
6      side rotators, window register in the lane zone
7      lane post select, lane post registers
====== ====================================================================

Stage 0 to stage 1 forms, for every lane i, the offsets of its post from
lane 0's post, floor((u[15:0] + i du) / 2^16) and the same for v, and its
fractions. The group walk's stage 0 register feeds these adders directly.
``group_ready`` comes from a register: a group buffer in front of stage 1
takes a group offered in a cycle in which stage 1 stays full.

The stall from stage 3 holds the stage 3 register at once. It reaches
stages 1 and 2 one cycle later, through a registered ready, and a skid
buffer in front of stage 3 takes the pass that left stage 2 in the meantime.
Stages 4 to 7 never stall.

``group_ready`` is 0 while the group buffer is full, in the cycle after a
pass waited at stage 2 or stalled at stage 3, while stage 1 rebases a split
group, and until the cycle after reset. It is 1 otherwise, so a group that
waits anywhere in stages 1 to 3 is seen at stage 0 one cycle later.

Pass split
~~~~~~~~~~

A group is served in passes. Each pass is the longest run of lanes, starting
at the first lane not yet served, in which every lane's offset from the
run's first lane is within -2 to +2 posts on both axes and every lane's
nearest post lies in the same two alert block columns and the same two alert
block rows. Post coordinates are monotonic along a group, so the run is
exactly the set of lanes that meet this test. The elevation window of the
pass spans the run's smallest to largest post plus one on each axis, and the
alert window's base is the block of the run's smallest nearest post.

At four or more pixels per post, and at 8 lanes or fewer, every group is one
pass. A pass after the first costs one cycle to rebase the offsets on the
pass's first lane and one cycle to issue, at stage 1.

Lookup at stage 2
~~~~~~~~~~~~~~~~~

The pass compares its tiles in all four sets in one cycle. It needs only the
tiles that its lanes' neighbourhoods touch, not every corner of its window,
because the walk covers the same lanes in wider windows and takes no tile
that no lane touches. The pass moves on to stage 3 when every tile it needs
matches an entry (filling or valid) and the prefetcher holds a credit for
its group. Otherwise it compares again in the next cycle and holds stage 1.
The last pass of a group spends the credit.

Arbitration at stage 3
~~~~~~~~~~~~~~~~~~~~~~

A lane is served in a cycle when every tile its neighbourhood touches is
valid and no fill write takes a port 0 that it reads. The command for each
side enables exactly the words that the served lanes read, so no word of a
filling slot is ever read. Lanes that are not served stay in the stage 3
register and are arbitrated again in the next cycle. The pass leaves stage
3 in the cycle in which its last lanes are served. Each command carries the
lanes served, whether it completes its group, and the group's tag. A cycle
with no pass in stage 3 serves no lanes and reads nothing.

The arbiter does not look up the directory at stage 3. The pass carries the
state (filling or valid, and bad) of each entry that its stage 2 lookup hit,
and the skid buffer and the stage 3 register update it from the fill unit's
tile ends in every cycle that the pass waits. An entry that a pass holds can
only go from filling to valid, so this copy always equals the directory's
state, and the four tile states reach the grant logic from registers.

Stage 7 emission
~~~~~~~~~~~~~~~~

Each lane post register loads in the cycle in which a command that serves
its lane reaches stage 7, and keeps its value otherwise. A group is emitted
once: ``posts_valid`` is 1 for one cycle, the cycle after the command that
completes the group has reached stage 7, with

* ``posts_tag`` the group's tag, unchanged from stage 0, including
  ``lane_mask``,
* ``posts[i]`` the posts of pixel column ``column`` + i for each lane i
  whose ``lane_mask`` bit is 1, and of no use for the others.

Groups are emitted in the order in which they entered stage 1, at most one
a cycle, with no back-pressure. For lane i:

========== ==================================================================
field      value
========== ==================================================================
e00        E(x, y)
e10        E(x+1, y)
e01        E(x, y+1)
e11        E(x+1, y+1)
fx, fy     u[15:8] and v[15:8] of the pixel
alert      bit pair of the nearest post (x + fx[7], y + fy[7]), bit 0 caution
bad        1 when any of the four posts lies in a bad tile
========== ==================================================================

Coordinates wrap modulo 65536 posts, as the interface document gives.

Requests that meet
------------------

================================================ =============================================
case                                             outcome
================================================ =============================================
fill write and a read on port 0 of one bank      The write takes the port when no served lane
in the same cycle                                reads it there, or after 16 cycles of waiting;
                                                 the lanes that need the port then wait.
fill write to a slot and a read of the same      Never: a read needs a valid slot and a write
slot                                             goes to a filling one.
an entry evicted while filling                   Never: only free entries and valid entries
                                                 that are not held can be taken.
lane lookup hits a filling entry                 The pass moves to stage 3 and its lanes on
                                                 that tile wait there until the entry is valid.
lane lookup misses                               The pass waits at stage 2 and compares again.
set full at allocation                           The walk waits on the pass and retries each
                                                 cycle until a group leaves stage 5 and
                                                 releases an entry.
walk allocates a tile in the cycle a lane        The lookup misses until the entry is written,
lookup compares it                               one cycle after the decision, and matches from
                                                 the cycle after that.
walk pass compared while an allocation waits in  The pass takes in the allocation: the same tile
the write register                               hits the new entry, and a hit on the entry taken
                                                 over becomes a miss.
allocation choice while the write register       The entry is left out of the spare choice.
allocates or touches an entry
walk touches an entry in the cycle its last      The touch wins: the entry stays held with the
group leaves stage 5                             new last group. A release between the compare
                                                 and the write leaves the entry unheld for a few
                                                 cycles, in which no other pass can take it.
allocation and frame release on one entry        The allocation wins.
fill end and frame release on one entry          Cannot meet: a frame's entries are all valid
                                                 when its last group leaves stage 5.
a beat with no request outstanding               Discarded and counted.
================================================ =============================================

Ports of post_fetch
-------------------

All signals are on ``clk``, reset by the synchronized active-low ``rst_n``.

================== ===== ======================= =================================================
port               dir   type                    function
================== ===== ======================= =================================================
clk                in    1                       core clock
rst_n              in    1                       synchronized core reset
scan_en            in    1                       test enable of the clock gates
fill_req_valid     out   1                       tile request, as the interface document
fill_req_ready     in    1
fill_req_tile_x    out   13
fill_req_tile_y    out   13
fill_req_level     out   3
fill_rsp_valid     in    1                       response beat, as the interface document
fill_rsp_ready     out   1
fill_rsp_data      in    64
fill_rsp_last      in    1
link_valid         in    1                       row link, as the specification
link_kind          in    2
link_data          in    16
link_credit        out   1                       a prefetch row taken
group_valid        in    1                       stage 0 group
group              in    ``group_desc_t``
group_ready        out   1                       from a register
posts_valid        out   1                       stage 7 output, one cycle per group
posts              out   ``lane_posts_t`` x
                         ``LANES``
posts_tag          out   ``group_tag_t``
discarded_count    out   16                      beats discarded, saturating
bad_count          out   16                      tiles marked bad, saturating
================== ===== ======================= =================================================
