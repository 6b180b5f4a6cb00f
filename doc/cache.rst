TRG tile cache
==============

The tile cache holds the elevation posts and alert bits that the lanes read.
It is filled over the fill link by a prefetcher that walks each screen row
ahead of the lanes, and it is read by the post fetch pipeline, stages 1 to 9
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
set of tile (tx, ty) is k = {ty[0], tx[0]}, so the tiles of one window fall
in different sets and each set holds at most one of them. The window's
first tile is the tile of its smallest post. With first tile (tx, ty), the
window's tile in set k is (tx + (k[0] xor tx[0]), ty + (k[1] xor ty[0])).
The need mask of a pass has bit k set when a lane's neighbourhood touches
the tile in set k.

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
held        1      a group at or before the SRAM read stage may still read it
last        12     group number of the last group that reads it
=========== ====== ===============================================================

A lookup of tile (tx, ty) at level l for a frame with set index f matches
entry w of set (tx[0], ty[0]) when the entry is not free and its tag and
frame equal (tx[12:1], ty[12:1], l) and f. Entries of the other set index
never match, so every frame fetches its own alert bits. Whether a tile is
bad is kept in the slot state table, not in the entry.

Group numbers count groups modulo 4096 from reset. The prefetcher numbers
the groups that it walks, the lane lookup the groups that leave stage 1,
and the pipeline the groups that leave the SRAM read stage (stage 7). All
three see the same sequence of groups, so the counts name the same group.

Entry states
~~~~~~~~~~~~

================ ============================================ ==================
from             event                                        to
================ ============================================ ==================
free             walk allocates it for a missing tile         filling, held
filling          fill unit ends the tile (one cycle later     valid
                 than the slot state)
valid, held      the group named by last leaves stage 7       valid, not held
filling or       walk touches it again                        held, last set to
valid                                                         that group
valid, not held  walk allocates it for another tile           filling, held
valid            the last group of the entry's frame leaves   free
                 stage 7
any              core reset                                   free
================ ============================================ ==================

A filling entry has no exit but the end of its tile, so it is never freed,
evicted or released while its fill is under way.

Compare port
~~~~~~~~~~~~

Each set has one compare port, shared by the lane lookup and the walk. The
port's multiplexer stands in the directory, between the directory's input
register, which takes the lane key from the key bus, and the prefetcher's
walk register. In every cycle the port compares one key in all four sets:
the lane key when the input register holds one, else the key of the walk
pass in the walk register. A key names the window's first tile, the map
level and the set index, and set k compares the window's tile in set k.
Both registers hold the window's second tile column and row beside the
first, formed as the register loads, so the compare starts from flip-flops
and has no adder.

The lane lookup has priority and always gets the port, so the lanes never
wait for it. A walk pass that must compare is taken from the walk register
only in a cycle in which the input register holds no lane key, and is
compared in that cycle. A walk pass that reuses its kept result needs no
compare and is taken in any cycle, beside a lane key.

Both requesters keep their last result and take the port only when the key
changes (below). In the workload run of the stand-ins (run 022) the lane
lookup's key changed on 56,800 of its 76,816 passes and the walk's on
21,875 of its 38,930, in 92,735 cycles. The port is then busy on 85% of
cycles, which would rise above 100% if every walk pass took it.

The lane key and its result cross the lane zone's east boundary on two
buses, each registered at both ends. The key bus runs from the lookup's key
register in the lane zone (stage 2) to the directory's input register
(stage 3), and the result bus from the directory's result register to
stage 4 in the lane zone.

============== ===== ==================================================================
key bus        bits  meaning
============== ===== ==================================================================
key_valid      1     a lane key, sent in the pass's first cycle in the key register
key_tile_x     13    first tile of the window
key_tile_y     13
key_level      3     map level
key_frame      1     set index of the group's frame
============== ===== ==================================================================

The key bus has 31 wires. It carries no need mask, because every set
answers the key and the lane side keeps the sets that it needs.

================ ===== ==================================================================
result bus       bits  meaning
================ ===== ==================================================================
result_valid     1     result of the lane key compared in the cycle before
result_hit       4     bit k: the tile in set k matched
result_way       20    way of the match in set k, 5 bits a set
================ ===== ==================================================================

The result bus has 25 wires. The result of a walk compare stays in the
directory, in the walk's compare register. The other signals between the
directory and the lane zone carry allocations, the credit, tile ends and
releases.

==================== ===== ========= ===========================================================
signal               bits  to        meaning
==================== ===== ========= ===========================================================
walk_allocate        1     lane zone the write register allocates a slot
walk_allocate_slot   7     lane zone the slot allocated, {k, w}, for the slot state table
credit_group         12    lane zone groups numbered below it have been walked
done_valid           1     directory the fill unit ends a tile
done_slot            7     directory the slot of the tile
release_valid        1     directory a group leaves stage 7
release_group        12    directory number of the next group to leave stage 7
release_frame_end    1     directory the group is the last of its frame
release_frame        1     directory the group's set index
==================== ===== ========= ===========================================================

Kept results
~~~~~~~~~~~~

The lane side keeps its last lookup in two registers.

============ ====== ====================================================================
register     stage  contents
============ ====== ====================================================================
kept key     1      valid bit, first tile, map level, set index and need mask of the
                    last pass that took the port
kept ways    4      way of each set in the kept need, loaded from the result of that
                    pass
============ ====== ====================================================================

A pass reuses the kept result when the kept key is valid, its first tile,
map level and set index equal the kept key, and its need mask has no bit
outside the kept need. It then does not take the port. Any other pass takes
the port, loads the kept key with its own key and need, and loads the kept
ways with its result at stage 4. A pass that reuses changes neither. A reusing pass takes its ways
from the kept ways at stage 4, in the same cycle in which a result from the
port would have arrived. Passes stay in order from stage 1 to stage 4, so
the result of the pass that set the kept key always reaches stage 4 first,
even when it is still in flight while the reusing pass is at stage 1.

The kept need is the need mask of the pass that took the port, not the set
of its hits. A set that matched but was not needed is held for no group,
and it may be taken over before a later pass needs it. Because a lane
lookup is presented only after its group's credit, every tile of its need
mask is allocated and matches. A lane result that misses a needed set is a
design error, which an assertion reports.

The reuse is sound because the walk touched each kept entry for every
group that reuses it. Each entry records the last group that needs it, so
it stays held until that group leaves stage 7. Every pass between the
lookup and a pass that reuses it has the same first tile, so the walk passes
of their units touch only tiles of that 2x2 and never take an entry of a
set for another tile.

The walk keeps its last result in the same way. The prefetcher keeps the
first tile, map level, set index and need mask of its last pass that
compares, with a valid bit. Each pass is compared with this kept key as it
enters the walk register, which records whether the pass compares, and a
pass that compares loads the kept key. The directory keeps the hit and way
of each set from the last pass to complete, with the slots that the pass
allocated. A walk pass whose first tile, map level and set index equal the
kept key, and whose need mask lies within the kept need, reuses the kept
result. It passes the compare stage without a compare, takes the kept ways
at the allocate stage (from the pass that completes there in the same
cycle, if any), and touches its entries there by way, with its own last
group. It completes with the kept ways themselves, so only a pass that
compared changes them. A tile that missed at
the last compare was allocated by that pass, and only the walk allocates,
in group order, so the reusing pass finds it in the kept ways and no tile is
allocated twice.

Core reset clears both valid bits. The kept ways take no reset, because
they are read only behind a valid kept key. The map level and set index are
part of both keys, and the next frame always runs on the other set index,
so a frame start, a head change and a frame release always force a new
lookup.

Slot states
~~~~~~~~~~~

The lane zone keeps a state for each of the 128 slots, and the arbiter
reads it by slot number. The states do not come from a lookup.

=========== ================================================ ==========================
state       written by                                       when
=========== ================================================ ==========================
filling     the directory's allocation (``allocate_slot``)   the walk allocates the slot
valid       the fill unit                                    the tile ends good
bad         the fill unit                                    the tile ends in error
=========== ================================================ ==========================

The filling write reaches the table at least 36 cycles before the tile's
end, because the tile's request leaves after the allocation and its 18
beats are taken at most one every two cycles. A tile's end therefore always
follows its filling write, and a reallocation overwrites valid or bad. The
table takes no reset. A pass names only slots that its lookup returned, and
every such slot was written filling before its unit's credit reached
stage 1.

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
up the tiles of its need mask, one lookup in each set.

* A tile that matches an entry marks the entry held and sets its last
  group to the unit's last group.
* A tile that misses takes a slot in its set. The walk takes one such slot
  a cycle, in set order, and the walk pass stays at the allocate stage
  until all its tiles match or are allocated. The new entry is filling and
  held, and its tile is queued for a request.
* When every walk pass of a unit has been written to the directory, its one
  or two groups are walked, and ``credit_group`` moves past them.

Every tile that a lane's 2x2 neighbourhood touches is looked up by the walk
pass of its unit that holds the lane. The first walk pass of a unit starts
at the unit's first lane, so it covers the first lane pass of the unit's
first group.

Requests leave in the order of allocation, at most one a cycle, while fewer
than 16 requests are outstanding. They wait in the prefetcher's request
queue of 16 and then in a buffer of two in the fill unit, which drives the
request port from registers. A request is outstanding from the cycle
after ``fill_req_ready`` takes it until its tile has been written. The
walk does not wait for a request to be sent. The queue lets the walk
allocate the 40 or more tiles of a new tile row at once, so that the fetch
latency overlaps the rows that the lanes still have in the cache.

The walk waits in three places, and none of them repeats a compare.

* A pass that must compare waits in the walk register while the directory's
  input register holds a lane key.
* Any pass waits in the walk register while three passes are in flight and
  none of them completes, and while the lead limit below holds.
* A pass waits at the allocate stage while the request queue (16 entries)
  is full or a set that it misses is full. It chooses its spare entry again
  in every cycle from the entries' states, allocates nothing meanwhile, and
  touches its matching entries when it completes. No other pass allocates
  while it waits, so these entries cannot be taken over in the meantime.

The prefetcher numbers a unit's groups when the unit's last pass enters the
walk register. The walk register presents no pass while the groups numbered
lead the groups that have left stage 7 (``release_group``) by 4,000 or
more. The test is registered and acts a cycle late, so up to 4,003 numbered
groups have not left stage 7, and the 4,004 numbers from ``release_group``
to the prefetcher's count are below 4,096. Each group number in use is
therefore unique.

Walk pipeline
~~~~~~~~~~~~~

The walk is pipelined so that the compare, the allocation choice and the
entry writes each take a whole cycle.

============== =======================================================
The directory takes the pass in the walk register when fewer than three
passes are in flight, or when the write register completes a pass in that
cycle, and, for a pass that compares, when its input register holds no lane
key. A pass is in flight from the cycle after its take to its cycle in the
write register. The compare register and its skid register take the passes
that arrive while the allocate stage waits, and with three in flight the
skid register always has room. A pass taken in cycle c can complete at the
allocate stage in cycle c+2 and leaves the count at the end of cycle c+3,
so without waits the walk takes a pass in every cycle. Passes complete in
the order in which they were taken. The prefetcher keeps no pass in flight,
because the write register returns each pass's group number and last flag
with ``walk_done`` and the allocated tile with ``walk_allocate``.

An allocation or touch decided at the allocate stage is written to the
entry at the end of the next cycle. The compare of a later pass therefore
misses an allocation that is still in the write register. Every pass in the
compare, skid and allocate registers, and the pass compared in the cycle,
takes in the write register's allocation in every cycle: a miss on the same
tile becomes a hit on the new entry, and a hit on the entry that the
allocation takes over becomes a miss. The write register holds the
allocated tile and the tile before it in each axis, so this test needs no
adder. The fold changes nothing for a pass that reuses, because the
allocation in the write register is then its own kept way. The spare choice
leaves out every entry that the write register allocates or touches. The
allocate stage reads ``walk_can_allocate``, which counts the allocation in
the write register as a queue entry already taken. The request queue takes
the tile and slot of each allocation from the write register.

The prefetcher sets ``credit_group`` to the write register's group number
plus one at the end of the cycle in which the write register completes the
last pass of a unit. The lane zone takes it into a register, and a lane pass
at stage 1 goes on once its group number differs from that copy. A lane
pass of the unit therefore leaves stage 1 at least two cycles after the
entry writes, and is compared at stage 3 four cycles after them, so a lane
lookup never relies on an entry that its unit's walk has not yet marked
held.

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
by the walk until the group named by its last field has left stage 7, the
SRAM read stage. No group at or before stage 7 can read an entry that is
not held, because every group that reads an entry was walked before it was
looked up, and walking it set the entry's last field to that group or a
later one.

If the set has no such entry, the set is full. The walk pass then waits at
the allocate stage and chooses again in each cycle. Groups ahead of the walk
keep moving, because their tiles are all allocated, and each group that
leaves stage 7 releases the entries whose last group it is. A walk unit
touches at most 20 tiles of one set (one per lane), so a full set always
drains to make room for the walk pass that waits. This needs at least
2 ``LANES`` entries in a set.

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
Each side registers the bus where it arrives and loads its staging from
that register, so the lower half is staged two cycles after the fill unit
took the beat and the upper half a cycle later. The register gives the long
bus a whole cycle.

The fill unit keeps the state of every staged word: whether it waits for
port 0 and for how long. A word waits from the cycle in which its half is
sent. From the next cycle on, the unit raises a request for port 0 of each
bank and alert macro that has a word waiting, and a beat is taken
(``fill_rsp_ready`` = 1) only when the words that it replaces have been
written and no upper half is still to be sent. ``fill_rsp_ready`` is
therefore 0 in the cycle after every beat that is kept, and the link carries
at most one beat every two cycles, or a tile in 36 cycles. Beats that are
discarded are taken in any cycle. Beat 16 also waits for an empty alert
staging, because it restarts the side's count of alert words. The arbiter
answers with grants alone, in the stage 6 command, and the side writes its
staged word in that cycle. The alert words of a macro are written in order,
so the side counts them itself. A grant comes at the earliest two cycles
after the word's half was sent, in the cycle in which the side stages it, so
the side holds the word by the time the grant reaches it.

When a tile ends, it waits at the head of the queue until every staged word
of the tile has been written. The fill unit then writes the slot's state
(valid, or bad), tells the directory that the slot is valid and pops the
queue. The directory registers the tile end where it arrives, so its entry
turns valid one cycle after the slot state. The lanes read only the slot
state, and the last group that reads the tile leaves stage 7 at least three
cycles after the tile end, so the entry is valid when that group releases
it. The next tile's beats are taken meanwhile, but a third tile's beats
wait until the first has been popped, so the staging holds words of at most
two tiles. Each staged word is marked with the parity of its tile's place in
the queue, which tells the ended tile's words from the next tile's.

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

In the second and third cases the slot's state becomes bad and
``bad_count`` counts one. Every lane whose 2x2 neighbourhood touches a bad
tile gets ``bad`` = 1 in its posts, and its other fields are then of no
use. A beat that arrives while no request is outstanding is taken, discarded
and counted in ``discarded_count``. Both counters saturate at 65,535 and are
cleared by the core reset.

Frames
~~~~~~

Every entry keeps the set index of the frame whose walk allocated it. When
the group that carries ``frame_end`` leaves stage 7, every valid entry of
that set index becomes free. The frame sequencer does not start another
frame on a set index until the previous frame on it has left the lanes, so
no walk of the next frame on that index has started by then, and no entry
of the ending frame is still filling (every tile it allocated has been read).
The next frame therefore fetches every tile again with current alert bits.

Pipeline
--------

Stages are counted as in the specification. A group's data reach the lanes
in cycle 10 when it waits nowhere, as the specification's table requires.

====== ====================================================================
stage  work
====== ====================================================================
1      group register (taken from stage 0 with the lane offsets already
       formed), pass split, window bases, tile numbers and need mask of the
       pass, kept key compare, key register. The pass waits here until its
       group number differs from the credit group.
2      key register, key flight to the directory's input register, pass
       data held in the lane zone
3      directory compare, result register in the directory
4      result flight, slot numbers, slot states read from the slot state
       table, lane positions in the window, port use of each lane
5      arbitration: lanes served, fill writes on port 0, stall, one command
       for each side and the lane data for stage 9
6      command flight, port addresses formed at each side, sampled by the
       SRAMs at the end of the cycle
7      SRAM read, bank registers at the dout pins
8      side rotators, window register in the lane zone
9      lane post select, lane post registers
====== ====================================================================

Stage 0 to stage 1 forms, for every lane i, the offsets of its post from
lane 0's post, floor((u[15:0] + i du) / 2^16) and the same for v, and its
fractions. The group walk's stage 0 register feeds these adders directly.
``group_ready`` comes from a register: a group buffer in front of stage 1
takes a group offered in a cycle in which stage 1 stays full.

The stall from stage 5 holds the stage 5 register at once. It reaches
stages 1 to 4 one cycle later, through a registered ready, and a skid
buffer in front of stage 5 takes the pass that left stage 4 in the
meantime. Stages 6 to 9 never stall.

The stall does not reach the directory. The input and result registers of
a lane key move on in every cycle, so that a stall never holds the port.
A result that arrives while stage 4 is held waits in a result queue of
three entries in the lane zone, one for each key that can be in stages 2
to 4 when the stall is seen, and stage 4 takes results from the head of the
queue in order. Only passes that took the port have an entry.

``group_ready`` is 0 while the group buffer is full, in the cycle after a
pass waited at stage 1 or stalled at stage 5, while stage 1 rebases a split
group, and until the cycle after reset. It is 1 otherwise, so a group that
waits anywhere in stages 1 to 5 is seen at stage 0 one cycle later.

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

Lookup, stages 1 to 4
~~~~~~~~~~~~~~~~~~~~~

A pass needs only the tiles that its lanes' neighbourhoods touch, not every
corner of its window, because the walk covers the same lanes in wider
windows and takes no tile that no lane touches. The lookup numbers the
group at stage 1 (``lane_lookup_group``) and moves the number on when the
group's last pass leaves stage 1. A pass waits at stage 1 while this number
equals the lane zone's copy of ``credit_group``. It then either reuses the
kept result or loads the key register, as Kept results describes, and moves
on in the same cycle. The lane lookup never waits for the port.

A pass that took the port gets its hits and ways on the result bus in
stage 4, or from the head of the result queue after a stall. A pass that
reuses gets the kept ways at stage 4. In both cases the slot of set k is
{k, way}.

Arbitration at stage 5
~~~~~~~~~~~~~~~~~~~~~~

A lane is served in a cycle when every slot its neighbourhood touches is
valid or bad in the slot state table and no fill write takes a port 0 that
it reads. The arbiter reads the states of the pass's four slots from the
table at stage 4, keeps them with the pass in the skid and stage 5
registers, and updates them there with every tile end (``done_valid``,
``done_slot``, ``done_bad``), so they equal the table's states in every
cycle. A tile end written at one edge therefore serves lanes from the next
cycle. A slot that a pass holds can only go from filling to valid or bad
while the pass waits, because it stays held and cannot be allocated. The command for each side enables exactly the words
that the served lanes read, so no word of a filling slot is ever read. Lanes
that are not served stay in the stage 5 register and are arbitrated again in
the next cycle. The pass leaves stage 5 in the cycle in which its last lanes
are served. Each command carries the lanes served, whether it completes its
group, and the group's tag. A cycle with no pass in stage 5 serves no lanes
and reads nothing. A lane whose slot is bad is served like a valid one and
carries ``bad`` to stage 9.

Stage 9 emission
~~~~~~~~~~~~~~~~

Each lane post register loads in the cycle in which a command that serves
its lane reaches stage 9, and keeps its value otherwise. A group is emitted
once: ``posts_valid`` is 1 for one cycle, the cycle after the command that
completes the group has reached stage 9, with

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
a lane key in the directory's input register     The lane key takes the port. The walk pass
and a walk pass that must compare                stays in the walk register and is taken in the
                                                 next cycle without a lane key.
a lane key in the directory's input register     Both go on: the lane key is compared, and the
and a walk pass that reuses                      walk pass is taken without a compare.
three walk passes in flight, one of them in the  The pass in the walk register is taken, and
write register                                   the completing pass leaves the count in the
                                                 same cycle.
a kept lane result across a frame start          The first pass of the new frame has the other
                                                 set index, so it takes the port, also when its
                                                 first tile and level are those of the last
                                                 pass. The same holds for the walk.
a set index change with the same first tile      A new lookup. Entries of the other set index
                                                 never match.
a map level change, or a head change, with the   A new lookup, because the level, or the set
same first tile                                  index of the new head's frame, differs.
a pass whose need mask has a bit outside the     A new lookup, also when its key equals the
kept need                                        kept key.
a group whose first tile repeats while its       The group waits at stage 1 for its credit,
second tile is still being allocated             which comes only when the walk has allocated
                                                 the second tile. Its need is not within the
                                                 kept need, so it takes the port and hits both.
a reusing pass while the result of the kept key  The kept ways are loaded when that result
is still in flight                               reaches stage 4, one or more cycles before the
                                                 reusing pass gets there.
a bad tile read through a kept result            The bad state comes from the slot state table,
                                                 so the reusing pass's lanes get ``bad`` = 1,
                                                 as from a new lookup.
a stall while lane keys are in stages 2 to 4     The keys are compared, and their results wait
                                                 in the result queue. The port stays free for
                                                 the walk.
a full set below four pixels per post            The walk pass waits at the allocate stage and
                                                 chooses a spare each cycle, without a compare.
                                                 The lanes ahead reuse or take the port, and
                                                 each group that leaves stage 7 releases its
                                                 entries. Once the lanes have spent their
                                                 credit they leave the port to the walk's later
                                                 passes.
fill write and a read on port 0 of one bank      The write takes the port when no served lane
in the same cycle                                reads it there, or after 16 cycles of waiting;
                                                 the lanes that need the port then wait.
fill write to a slot and a read of the same      Never: a read needs a valid slot and a write
slot                                             goes to a filling one.
an entry evicted while filling                   Never: only free entries and valid entries
                                                 that are not held can be taken.
lane lookup hits a filling entry                 The pass moves to stage 5 and its lanes on
                                                 that tile wait there until the slot's state
                                                 is valid or bad.
lane lookup misses a needed tile                 Never, because it waits for its credit. An
                                                 assertion reports it.
set full at allocation                           The walk waits on the pass and chooses again
                                                 each cycle until a group leaves stage 7 and
                                                 releases an entry.
walk allocates a tile in the cycle a lane        Cannot meet: a lane lookup compares only
lookup compares it                               tiles of units whose walk has completed.
walk pass compared while an allocation waits in  The pass takes in the allocation: the same tile
the write register                               hits the new entry, and a hit on the entry taken
                                                 over becomes a miss.
tile end while a pass waits at stage 5 or in     The arbiter's copy of the slot's state is
the skid buffer                                  updated in the same cycle as the table, and
                                                 the lanes on the tile are served from the next
                                                 cycle.
allocation choice while the write register       The entry is left out of the spare choice.
allocates or touches an entry
walk touches an entry in the cycle its last      The touch wins: the entry stays held with the
group leaves stage 7                             new last group. A release between the compare
                                                 and the write leaves the entry unheld for a few
                                                 cycles, in which no other pass can take it.
allocation and frame release on one entry        The allocation wins.
filling write and tile end on one slot state     Cannot meet: the filling write comes at least
                                                 36 cycles before the tile ends.
fill end and frame release on one entry          Cannot meet: a frame's entries are all valid
                                                 when its last group leaves stage 7.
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
posts_valid        out   1                       stage 9 output, one cycle per group
posts              out   ``lane_posts_t`` x
                         ``LANES``
posts_tag          out   ``group_tag_t``
discarded_count    out   16                      beats discarded, saturating
bad_count          out   16                      tiles marked bad, saturating
================== ===== ======================= =================================================

The testbench also reads six signals inside ``post_fetch`` to count the use
of the compare port. They are wires of the design, not added logic. A lane
pass is counted as a reuse, with its group number, in the cycle in which it
leaves stage 1, and its compare two cycles later at stage 3. A walk pass is
counted in the cycle in which the directory takes it from the walk
register. ``lane_lookup_take`` and ``walk_lookup_take`` are never 1 in the
same cycle.

================== ===== ==============================================================
signal             bits  meaning
================== ===== ==============================================================
lane_lookup_take   1     a lane key is compared in the directory (stage 3)
lane_lookup_reuse  1     a lane pass leaves stage 1 and reuses the kept result
lane_lookup_group  12    group number of the pass at stage 1, modulo 4096
walk_lookup_take   1     a walk pass is taken from the walk register and compared
walk_lookup_reuse  1     a walk pass is taken from the walk register and reuses the kept
                         result
walk_lookup_group  12    group number of the pass in the walk register (the last group
                         of its unit), modulo 4096
================== ===== ==============================================================
