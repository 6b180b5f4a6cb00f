TRG protocol models
===================

Two protocols of ``trg`` are model-checked: the tile cache, which the
prefetcher, the fill unit and the post fetch pipeline share, and the register
set transfer between ``pclk`` and ``clk``. Each is written in Murphi and
checked exhaustively by rumur at the smallest sizes at which its requests
collide. The tile cache has three models: one of its messages, one of the
post fetch pipeline cycle by cycle, and one of the prefetch walk cycle by
cycle. The models follow TRG tile cache and TRG register set transfer, and
every choice that those documents leave open is listed below.

Running the models
------------------

``make model`` runs the four models and ``make model-seeded`` runs the
seeded faults. Neither runs in CI. The driver (``model/murphi/check.py``)
translates each model with rumur (Debian package ``rumur``), compiles the
verifier with ``-O2 -mcx16``, runs it on ``MODEL_THREADS`` threads (3 unless
given) with a limit of five minutes, and fails on an error, a time-out or a
missing tool. Logs, counterexample traces and ``summary.txt`` are written to
``build/model``.
Idle fields (free entries, empty queue places, pipeline registers that hold
no pass, groups that have left the SRAM read stage) are undefined, so that states that
differ only in dead data are stored once.

======================= =========== ======== =======
model                   states      time     verdict
======================= =========== ======== =======
``cache_messages.m``    576,348     16 s     pass
``cache_pipeline.m``    660,856     102 s    pass
``walk_pipeline.m``     640,060     85 s     pass
``config_transfer.m``   2,475,834   170 s    pass
======================= =========== ======== =======

The figures are from ``make model MODEL_THREADS=3`` on commit 33b6205, whose
pipeline model carries the tile end to the directory a cycle after the slot
state (about six minutes in all), and ``make model-seeded`` there caught all
42 seeded faults. Times include the liveness pass, which runs on
one thread and takes most of the time, and were taken while other jobs
shared the machine (load average 4 to 6 on 15 cores). The first form of the
walk model, with two tiles chosen for the last two frames, had 2,088,389
states and took 279 s, so its third frame reads the second frame's tile.

Each model checks safety with assertions and invariants, and liveness with a
property that must be reachable from every reachable state. The cache models
also fail on a state with no enabled rule.

Tile cache messages
-------------------

``cache_messages.m`` models one directory set with its walk, the request
queue, the fetch unit, the fill unit and the reads at stage 5. Each rule is
one message or one step of a unit, taken atomically in any order.

============================ ==========================================================
item                         modeled
============================ ==========================================================
directory set                2 entries: free, filling or valid, with tag, set index,
                             bad, held and last group
tiles                        3 tiles of the set (a symmetric type)
workload                     5 groups in 3 frames (3, 1 and 1 groups), so the third frame
                             reuses the first frame's set index. Each group has one
                             pass, or two passes on any two tiles, chosen by the model,
                             as long as a walk unit needs at most 2 tiles of the set
walk                         units of two groups from the first group of a frame (the
                             first frame has one unit of two and one of one). A touch
                             on a match or an allocation of the lowest free entry, or of
                             any valid entry that is not held, names the unit's last
                             group, and the unit's groups gain their credits together.
                             Touches go on while the request queue is full. A frame
                             does not start on a set index before the previous frame on
                             it has released its entries
fill link                    request queue of 2, 2 requests outstanding, tiles of 2 beats
                             in request order. One response may end early (last on
                             beat 0) or late (no last on beat 1, last on beat 2). One beat
                             may arrive with no request outstanding
pipeline                     stage 2 needs a match and a credit, up to 2 passes between
                             stage 3 and stage 5, a pass is read when its entry is valid,
                             the last pass of a group releases the entries whose last
                             group it is, and the group with ``frame_end`` frees the
                             valid entries of its set index
============================ ==========================================================

The message model keeps the stage names of the pipeline before the shared
port. Its stage 2 stands for today's lookup in stages 1 to 4, and its stage 5
for the SRAM read, now stage 7. Between them it takes no cycle count.

A message that the receiving state does not expect stops the model: a beat
or a tile end for an entry that is not filling, a read of an entry that is
not valid, a release or a frame release of a filling entry.

==================== ======================================================================
check                meaning
==================== ======================================================================
ownership            one entry per tile and set index. Every filling entry has exactly one
                     request queued or outstanding, and every request names a filling
                     entry. No eviction or frame release of an entry that a walked group
                     or a pass in flight still reads
data                 a read at stage 5 finds the tile that the pass needs. Unless the tile
                     is bad, the slot holds that tile's beats only, written for the
                     group's own frame
order                responses fill the slots in request order. A good tile holds no
                     beat of another tile
liveness             from every reachable state every group can still be served
==================== ======================================================================

The entry's bad flag stands for the bad state of the slot in the lane zone's
slot state table. Both are written by the same tile end, and the table adds
no message, so the message model did not change with it.

Post fetch pipeline
-------------------

``cache_pipeline.m`` models the same directory set and units cycle by cycle:
one rule firing is one ``clk`` cycle, and all registers change together from
the values before the edge. The inputs of a cycle are chosen freely:
``fill_req_ready``, ``fill_rsp_valid``, whether a fill write takes port 0 now
or waits, whether the lanes of the pass that read other sets are served,
and which valid entry that is not held is evicted.

=================== =================================================================
item                modeled
=================== =================================================================
stage 1             the group register, loaded with the next group as soon as it is
                    free. A pass waits while its group number equals the credit group
                    as the lane zone's register holds it (a cycle after the walk moves
                    it), then compares its key (tile and set index) and need with the
                    kept key. A pass that does not reuse sends its key and loads the
                    kept key. A pass after the first issues two cycles after the one
                    before (rebase, then issue)
stages 2 to 4       the lane zone's pass registers, which move together and hold one
                    cycle after a stall. Beside them the key register, the
                    directory's input register, the compare against the entries
                    before the edge and the result register, which never hold, and
                    the result queue of 3 in front of stage 4. Stage 4 takes its
                    result from the queue head or the bus, or the kept way for a
                    pass that reuses, and a pass that took the port loads the kept
                    way
skid buffer         one pass, loaded when stage 4 moves in a stall cycle
stage 5             lanes of the modeled tile are served when the slot state table
                    says valid or bad and no fill write takes port 0, the lanes of
                    other sets when the input says so. A command goes to stage 6 for
                    every cycle that serves lanes, and the pass leaves when all lanes
                    are served
stages 6 and 7      command flight and the read. The command that completes a group
                    releases its entries and, with ``frame_end``, the frame's
slot state table    written filling with the walk's allocation and valid or bad at
                    the tile's end
walk                one lane pass a cycle, while the groups it has reached lead those
                    that left stage 7 by less than ``LEAD`` (4), a test registered as
                    in the RTL. A pass whose key and need are in the walk's kept
                    result touches the kept way without a compare. Any other pass
                    compares, in a cycle in which no lane key is in the directory's
                    input register, and loads the kept result. A pass that misses
                    waits on the allocation without comparing again, and the kept way
                    then names the slot that it allocated. The credit group moves past
                    a unit when its last pass is written. A touch wins over a release
                    in the same cycle and an allocation over a frame release
fill unit           request queue of 1, 2 outstanding, beats taken only when the
                    write buffer is empty, the buffer written when the arbiter leaves
                    port 0 or after 1 cycle of waiting, the slot state valid after
                    the tile's last buffer write and the entry a cycle later, the
                    next tile's beats only after that. Fill
                    faults are off (``FAULTS`` = 0), because they change only when
                    an entry becomes valid and the message model checks them
workload            5 groups in 3 frames. Group g reads tile tg, at most one group
                    has a second pass on tile t1, and at most one group touches no
                    tile of the set while the next group reads the same tile, over
                    every choice of the tiles
=================== =================================================================

A pass's key is its tile and set index, so two passes with one key read one
tile, as two windows with one first tile do. Passes with different keys may
still read one tile, as windows with neighbouring first tiles do.

The checks are those of the message model, read at stage 7, and in addition:
the skid buffer and the result queue never overflow, stage 4 gets the result
of its own pass, a lane result never misses a needed tile, a pass in stage 5
names the entry of its tile, the slot state of a valid entry is never
filling, a tile never ends before its slot's filling write, a walk pass that
reuses finds its tile in the kept way, and no group leaves stage 7 while one
of its passes is still in the pipeline.

One directory set stands for the four. The sets share only the walk order,
the compare port and the wait of a pass for all its tiles, and a pass needs
at most one tile of each set, so every collision inside a set appears with
one set. A set of 32 entries is modeled with 2 because the protocol treats
all entries of a set alike and the size matters only through the full set.
With 2 entries the set is full when two groups ahead of the walk hold it,
and a walk unit can need both entries for itself, which is the limiting
case (C3 below).

Prefetch walk
-------------

``walk_pipeline.m`` models the walk of TRG tile cache, Walk pipeline,
cycle by cycle for one directory set, with the directory states that it
reads and writes, the shared compare port and the lane lookup that depends
on them. One rule firing is one ``clk`` cycle, and every register changes
together from the values before the edge. The inputs of a cycle are chosen
freely: the arrival of the next row descriptor, whether another directory
set takes the cycle's allocation or still misses, ``fill_req_ready``, the end
of the oldest outstanding tile, whether the lanes of the granted pass are
served, and which valid entry that is not held is evicted.

=================== =================================================================
item                modeled
=================== =================================================================
row descriptors     4 rows in 3 frames, each row one walk unit, taken in order by the
                    pass split whenever it is free, at any time after the one before.
                    A row of the third frame arrives only after the first frame has
                    left the lanes
walk units          unit 0 holds groups 0 and 1, units 1 to 3 one group each, so that
                    the last group of a unit is the one a touch names
pass split          1 or 2 walk passes for units 0 and 1, 1 for units 2 and 3, with one
                    rebase cycle between the passes of a unit, into the walk register
                    (present stage)
walk register       compares the pass with the kept key as it loads, and numbers the
                    unit's groups with the unit's last pass. It presents the pass
                    while the groups numbered lead those that left stage 7 by less
                    than ``LEAD`` (3), a test registered as in the RTL. A pass that
                    compares loads the kept key. The pass is taken while fewer than 3
                    passes are in flight or the write register completes one, and a
                    pass that compares only in a cycle in which no lane key is in the
                    directory's input register
compare, skid       compare of the pass as it is taken against the entries before the
                    edge, through the port's multiplexer (the lane key's tile when
                    one is in the input register), with the fold of the write
                    register's allocation, a skid register behind the compare
                    register, and the fold again in every cycle that a pass waits. A
                    pass that reuses is not compared or folded
allocate            kept hit and way for a pass that reuses, spare entry (lowest free,
                    then a valid entry that is not held, leaving out the entries that
                    the write register allocates or touches), room in the request
                    queue counting the write register's allocation, completion when
                    nothing misses. A pass that compared loads the kept hit and way,
                    the slot it allocates included
write               allocation and touch written at the edge that ends the cycle,
                    priority allocate, tile end, touch, frame release, release.
                    ``walk_done`` with the pass's unit moves the credit group past the
                    unit after its last pass, at the same edge
slot state table    written filling at the same edge as the write register's
                    allocation, and valid at the tile's end. The lanes are served only
                    on a valid slot state
request queue       2 entries, 1 request outstanding, written from the write register
                    with its tag. Another set's allocation places a request that only
                    fills the queue and the link
lane lookup         stage 1 waits while its group number equals the credit group as
                    the lane zone's register holds it, then reuses the kept result
                    (same tile and set index) or sends its key. Stages 2 to 4 move
                    together. Beside them the key register, the directory's input
                    register, whose key has the port and is compared there, and the
                    result register, which never hold, and a result queue of 3.
                    Stage 4 takes its result from the queue head or the bus, or the
                    kept way. Stages 5 to 7 are one step that reads when the slot
                    state is valid, and the group that completes there releases its
                    entries and, at a frame end, its frame's
workload            unit 0 with tiles t00 and t01, unit 1 with t10 and t11, and units
                    2 and 3 both with t2, over every choice of the 3 tiles. Group 0
                    reads the first tile of unit 0, group 1 its last tile, group 2
                    every tile of unit 1
=================== =================================================================

The model takes the rows from the row mapper as descriptors that arrive in
order, each at any cycle after the one before. It therefore holds whether
the descriptors come over a parallel register or over the serial link of
the floorplan's second revision, whatever the link's latency, as long as the
order is kept. The fill link ends a tile in one step, so the split of the
fill beats into two 32-bit halves does not change it either. No model
covers the halves themselves or their staging beside the banks, which are
left to the testbench.

==================== ======================================================================
check                meaning
==================== ======================================================================
ownership            one entry per tile and set index. An allocation takes only a free
                     entry or a valid entry that is not held, and no entry that a walked
                     group or the granted pass still reads. A touch finds the tile it
                     compared or reused
requests             every filling entry has exactly one request queued or outstanding,
                     every request names a filling entry with its tile and set index, no
                     entry has two, and the queue never overflows
passes               no walk pass is lost in the skid register, at most 3 are in flight,
                     the directory's count agrees with the compare, skid, allocate and
                     write registers, and passes complete in the order in which they
                     were taken
lane results         the result queue never overflows, and stage 4 takes the result of
                     its own key
residency            a lane lookup that takes the port matches, and only an entry that
                     the walk holds for a group at or after its own. The granted pass
                     reads a held entry, its slot state is valid, and the read finds a
                     valid entry with the tile that the fill wrote for that frame
slot states          a tile never ends before its slot's filling write
frame release        no frame release of a filling entry or of an entry still needed, no
                     touch of an entry that the frame release frees, and no walk pass of
                     that set index under way at the release
liveness             from every reachable state every group can still be read
==================== ======================================================================

Register set transfer
---------------------

``config_transfer.m`` models the set channel of TRG register set transfer
for 2 heads of 3 words, on both sides: the staged and committed files, the
held register, the channel's states with ``queued``, ``pending``,
``has_set``, ``sending`` and the round-robin choice, ``apb_alive``,
``core_alive``, the request, acknowledge and alive synchronizers, the take,
the received word, the receive sequence and buffer, the copy into the core's
copies with ``holds``, and the frame sequencer's load into an active set.
Each rule is one edge of ``pclk`` or ``clk`` in any interleaving, so the
clocks have no fixed ratio. A synchronizer's first stage may resolve a change
one edge late, independently of the others. Either reset is asserted at any
moment, held for a minimum number of edges of each clock
(``PRESET_PCLK_EDGES``, ``PRESET_CLK_EDGES``, ``RESET_PCLK_EDGES``,
``RESET_CLK_EDGES``) and then for as long as the model likes, and released
through its synchronizer. Both resets start asserted.

At any ``pclk`` edge outside its reset, software may write one word of a
head, or commit a head that is not pending once every word of it has been
written since its last commit. A write gives the word the head's next
version, so a word's value names its head and the commit that will carry it,
and a set is whole when its words hold one head's one version. Commits are
limited to 2 in all, and writes go on after the last commit, so that a
write that is never committed exists. At any ``clk`` edge the frame
sequencer may start to load any head that holds a set and whose copy is not
being written. A copy of the receive buffer and a load may each stand still
for an edge, because at 12 words a copy or a load takes longer than the
handshake of one word, while at 3 words it would not.

Three switches give the designs that the plan's review rejected: the set
channel reading the staged file (R3-2), words written straight into the
head's copy with no receive buffer (``BUFFERED`` = 0, R3-3), and a file whose
read port is both the held data and the APB read port (``SHARED_PORT`` = 1,
R3-4). Only with ``SHARED_PORT`` = 1 does the model make APB reads, each of
which holds the port for one ``pclk`` cycle. In the design an APB read
touches only the staged file and so needs no rule.

==================== ======================================================================
check                meaning
==================== ======================================================================
stable held data     the held register is never loaded while the request flop or either
                     stage of the core's request synchronizer is 1, and the core never
                     takes it in the ``clk`` cycle after it changed
right word           the core takes the word that the held register's address names
whole sets           every sequence that the core completes is one commit of its head,
                     whole, and never older than the set that the head's copy holds
buffer               no received word is written into the receive buffer while it is full
whole loads          every load that the frame sequencer completes holds one commit of the
                     head, whole
APB reset            a take while the APB side is in reset happens at most three ``clk``
                     edges after ``presetn`` falls
settled state        when both sides are out of reset, every synchronizer agrees with its
                     source, the channel is idle, nothing is queued or pending and the
                     core is neither receiving, copying nor loading, the copy of every head
                     with ``has_set`` equals its committed file
liveness             from every reachable state the settled state can be reached
==================== ======================================================================

Findings
--------

Each counterexample was traced and settled. The T rows are those of the
transfer word by word, and TRG register set transfer and TRG interface
follow them. TRG tile cache states the rules that K2 to K6 show to be
needed.

=== =============================================================================== ======================================
ref finding                                                                         outcome
=== =============================================================================== ======================================
T1  ``presetn`` of three ``clk`` edges lets the APB side see a stale ``set_ack``.   Minimum lengths found by the model:
    A head is committed and its word 0 requested. ``presetn`` falls after one       ``presetn`` 4 ``clk`` edges, ``rst_n``
    ``clk`` edge, the core's synchronizer resolves the fall late and the core       2 ``pclk`` edges. TRG interface,
    takes the word at the next edge. Released after three edges, the APB side       Resets gives 40 ns and 50 ns.
    samples the acknowledge, and after a new commit loads the held register
    while the core's synchronizer still holds the request. With ``rst_n`` held
    for one ``pclk`` edge, the APB side keeps an acknowledge from before the core
    reset in the same way.
T2  Without the resend after a core reset, the core's copy stays empty after        The resend is in the design.
    ``rst_n`` and the settled state never holds the committed set.
T3  A sequence that a reset cuts is never completed: a word that does not continue  No change. A set is taken whole or
    the sequence held is dropped and so is the sequence, and the APB side sends     not at all across either reset.
    word 0 first after any reset of either side.
T4  ``apb_alive`` in the take condition is redundant here as before: ``presetn``    Information only.
    clears the request flop, which reaches the core through a synchronizer as
    deep as that of ``apb_alive``.
C1  The tile cache protocol as documented passes every check in both models.        No change.
C2  The models assume that the first beat of a response comes at the earliest in    The interface document, Fill link,
    the cycle after its request is taken, and that no beat arrives without a        now states both.
    request while one is outstanding. Such a beat is written as a beat of the
    outstanding tile. With ``fill_rsp_last`` it ends that tile bad, and every
    later response then lands in the slot after its own with a good last.
C3  A walk unit must never need more tiles of one set than the set has entries.     Safe: 32 entries against at most 2
    With 2 entries and a unit whose two groups need three tiles of the set, the     ``LANES`` tiles of a set per unit (one
    walk waits on the third tile while the unit's own entries stay held. They are   a lane), 16 at 8 lanes and 20 at 10.
    released only when its last group leaves stage 5, which needs the credit that   TRG tile cache states the bound.
    the walk gives at the end of the unit, and the liveness check fails.
C4  Each same-cycle rule of TRG tile cache is needed: reversed, it fails (see       The RTL gives a touch priority over
    the seeded faults).                                                             the release and an allocation over
                                                                                    the frame release, as documented.
C5  Before the shared port the RTL took the ready of stage 2 from the skid buffer,  Both passed then. The pipeline model
    where TRG tile cache describes the stall seen one cycle late. The skid form let of the shared port has the registered
    stage 2 move one cycle earlier after a stall.                                   stall only.
W1  The walk pipeline as in the RTL passes every check of the walk model. Each of   No change.
    its same-cycle rules is needed: without the fold of the write register's
    allocation a tile is allocated twice, without the takeover fold a touch lands
    on an entry that now holds another tile, and a spare choice that does not leave
    out the write register's entries takes an entry that is filling or held (see
    the seeded faults).
W2  With a request queue of one entry the walk never allocates in two consecutive   The walk model has a queue of 2 and
    cycles, because the room check counts the allocation in the write register. A   requests of other sets, so that both
    first version of the model had such a queue, and the seeded fault that drops    the back-to-back allocations and the
    the write register from the spare choice then passed. With a queue of 2 and one full queue are reached. Both seeded
    set of 2 entries alone the queue can never fill, so the queue check was blind   faults fail it.
    until the requests of other sets were added.
W3  The credit group moves past a unit at the edge that writes the touches of       Correct as built. Moving it on every
    its last walk pass, and the lane zone sees it a cycle later. Moved on by an     pass fails the walk model.
    earlier pass, it lets a lane pass look up a tile that the walk has not yet
    allocated for its group, and the lane compare misses.
K1  The tile cache of the revision (one compare port a set shared with the lane     No change.
    lookup first, kept results of both lookups with their valid bits, the lookup
    registered at both ends, the result queue and the slot state table) passes
    every check of both cycle models.
K2  A kept lane result must cover the new pass by its need mask, not by its hits.   The kept need is the need mask of the
    Group 1 needs no tile of the set and its lookup misses tile B there, which the  pass that took the port, and a pass
    walk has not allocated for it. Group 2 has the same key and needs B, which the  reuses only within it, as TRG tile
    walk then allocates in way 1. Reusing the kept result, group 2 reaches stage 5  cache, Kept results, states.
    with way 0, which holds tile A (seeded fault, 12 cycles).
K3  The set index must be part of both kept keys. With every tile equal, the last   Both keys hold the set index and the
    group of frame 0 and the first of frame 1 have the same tile, and a reuse       map level, so a frame start, a head
    across the frame start names frame 0's entry (lane, 9 cycles), or the walk      change and a level change force a new
    touches an entry of the other set index.                                        lookup.
K4  A lane lookup presented before its credit compares before its unit's walk: the  The lane lookup is presented only with
    group overtakes the walk and the credit order check fails in 2 cycles (pipeline its credit and never waits on the
    model), or the lane compare misses its tile (walk model). If the lookup         port.
    instead waits for its credit by holding the port each cycle, the walk never
    gets the port for the pass that gives the credit, and no group is ever read
    from a cold start (both models).
K5  The walk's kept result must include the slot that its last pass allocated.      As documented: a reusing pass never
    Without it a pass that reuses finds a miss and allocates the same tile a second allocates.
    time.
K6  The allocation must write filling into the slot state table. Without it a tile  As documented: the filling write comes
    ends on a slot whose state was never written, because the table takes no reset. before the tile's end.
K7  The result queue needs three entries. In the walk model unit 0 walks tiles A    The queue has three entries. A queue of
    and B, unit 1 walks A and B again in two passes, and groups 0, 1 and both       two is a seeded fault of the walk
    passes of group 2 change the key in turn, so each takes the port, in            model, TC-C12 tests the case and the
    consecutive cycles. Group 0 waits at stage 5 on its filling tile, and the       RTL asserts it (``a_queue_room``,
    results of the three passes behind it return while stages 2 to 4 hold: a        ``a_result_order``).
    queue of two overflows (17 cycles). The pipeline model does not
    reach the third entry.
K8  A release that wins over a touch in the same cycle does not fail the pipeline   The walk model fails on it (seeded
    model, in which the walk touches in the cycle of its compare.                   fault), so the rule stays covered.
K9  The port's multiplexer gives the lane key the port. A walk pass compared in a   The directory takes a walk pass that
    cycle with a lane key in the directory's input register gets the lane key's     compares only in a cycle without a
    match as its own and touches an entry that holds another tile (walk model,      lane key, which the RTL asserts
    13 cycles).                                                                     (``a_lane_port``).
T5  The review's designs fail (see the seeded faults). Reading the staged file,     The committed file is sent, the
    head 0 is committed and word 0 is written again in the next access, before      receive buffer copies only a whole
    it is sent: the core receives the new word with the committed words 1 and 2     sequence, and the held register is
    (R3-2). Writing straight into the copy, a core reset in the middle of a         a register of its own. The model
    transfer leaves a copy of words never written, which the next load takes        passes with all three.
    (R3-3). Sharing the read port, an APB read of word 1 of head 0 while word 0 is
    requested makes the core take word 1's data as word 0 (R3-4).
T6  The copy into a core copy and the frame sequencer's load each go one word a     Both holds are in the RTL, and the
    cycle in word order, so neither can overtake the other: without stalls in the   model lets each side stand still, so
    model, removing either hold leaves every check passing. A copy can wait up to   that each hold is needed. A take
    13 cycles for a load and then takes 13, while the next word can be taken 15     waits while the buffer is full.
    cycles after the last, so the hold of the take while the buffer is full is
    needed.
=== =============================================================================== ======================================

Decisions made where the documents are silent:

* ``queued`` set by a core reset in the cycle that chooses word 0 of the head
  wins over the clear, and a commit's set of ``pending`` wins over the clear
  at the end of word 11. The words of a set go in register order, a word 0
  always starts a new sequence, and a commit is refused while pending but
  accepted during a resend. TRG register set transfer says so.
* A tile ends at its ``fill_rsp_last``, also after a late last. Its slot
  state becomes valid at the edge of its last buffer write, and its entry
  one cycle later.
* The walk of a frame may start on a set index one cycle after the previous
  frame on that index has released its entries. The design waits until that
  frame has left the lanes, which is later, so the model covers it.
* Group numbers do not wrap in the models. The 12-bit numbers of the design
  stay unique because at most 4,003 numbered groups have not left stage 7
  (TRG tile cache, Prefetch walk), so at most 4,004 numbers are in use. That
  bound is argued, not checked.
* A kept result covers a pass by the need mask of the lookup that made it,
  not by its hits (K2). The lane lookup sends no need mask, and a walk pass
  that reuses is taken beside a lane key without a compare.
* The stall does not reach the directory. Lane results that return while
  stage 4 is held wait in a result queue of three in the lane zone.
* The directory loads the walk's kept hit and ways when a pass completes.
  A reusing pass completes with the kept ways themselves, and the fold of
  the write register's allocation leaves them as they are, so the models
  neither fold nor reload them for a reusing pass.
* The request queue and the slot state table take each allocation from the
  write register, at the same edge as the entry.
* The slot state table takes no reset, and a tile end written at one edge
  serves lanes from the next cycle. The directory's entries no longer keep
  the bad flag.
* The walk takes up to three passes in flight with one skid register, as
  the walk model has.

Seeded faults
-------------

A model whose checks never fail proves little, so ``make model-seeded`` runs
each model with one fault written into it, and passes only if every faulty
model fails. The faults of the review's designs, and the take while the
receive buffer is full, pass only if the model fails on the check named
below. ``make model-seeded MODEL_THREADS=3`` on commit 19445d3 caught all
42 faults, 32 of the cache models and 10 of the transfer model, in about
seven minutes, each by the check below (with more than one thread the first
check to fail can differ between runs). The pipeline model reaches neither
a result queue of two nor a release that wins over a touch (K7 and K8), so
both are faults of the walk model.

===================== ================================================ ===============================================
model                 fault                                            caught by
===================== ================================================ ===============================================
cache messages        eviction ignores ``held``                        eviction of an entry still needed
cache messages        release on a group's first pass                  group leaves stage 5 with a pass still to read
cache messages        no frame gate on a reused set index              frame release of an entry still needed
cache pipeline        stages 1 to 4 ignore the stall                   skid buffer overflow
cache pipeline        grant on a filling slot                          read of an entry that is not valid
cache pipeline        allocation leaves the slot state as it was       tile end on a slot state never written
cache pipeline        release on a group's first pass                  group leaves stage 7 with a pass still to read
cache pipeline        a lane lookup presented before its credit        groups leave stage 7 in order
cache pipeline        a kept lane miss reused (no need test)           a pass in stage 5 reads the entry of its tile
cache pipeline        a kept lane result reused across a set index     a pass in stage 5 reads the entry of its tile
                      change
cache pipeline        a lane lookup that waits for its credit by       liveness: every group is served
                      comparing each cycle
cache pipeline        a kept walk result reused across a set index     walk reuses a way that holds another tile
                      change
cache pipeline        stage 4 takes the bus result while older         lane result out of order
                      results wait
cache pipeline        walk misses the second pass of a wide group      lane lookup misses a needed tile
register transfer     ``presetn`` of three ``clk`` edges               held register changed while the core could take
register transfer     ``rst_n`` of one ``pclk`` edge                   held register changed while the core could take
register transfer     no resend after a core reset                     core holds the committed set
register transfer     ``release`` ends without the acknowledge falling held register changed while the core could take
register transfer     resend from the staged file (R3-2)               core received a set that is not one commit,
                                                                       whole (required)
register transfer     no receive buffer, words into the copy (R3-3)    frame sequencer loaded a mixture of two sets
                                                                       (required)
register transfer     held data on the APB read port (R3-4)            core took a word from another address
                                                                       (required)
register transfer     copy starts while the frame sequencer loads the  frame sequencer loaded a mixture of two sets
                      head
register transfer     frame sequencer loads a copy being written       frame sequencer loaded a mixture of two sets
register transfer     take while the receive buffer is full            receive buffer written while it is copied
                                                                       (required)
walk                  write register's allocation not folded           one entry per tile and set index
walk                  hit on an entry taken over stays a hit           touch of an entry that holds another tile
walk                  spare choice ignores the write register's        allocation of an entry that is filling or held
                      allocation
walk                  spare choice ignores the write register's touch  allocation of an entry that is filling or held
walk                  queue room ignores the write register's          request queue overflow
                      allocation
walk                  take ignores the limit of passes in flight       walk pass lost in the skid register
walk                  credit group moved on by every walk pass of a    lane lookup misses a needed tile
                      unit
walk                  release wins over a touch in the same cycle      eviction of an entry still needed
walk                  no frame gate on the row descriptors             frame release while a walk pass of its set
                                                                       index is under way
walk                  walk compares while a lane key is in the         touch of an entry that holds another tile
                      directory's input register
walk                  stage 4 takes the bus result while older         lane result out of order
                      results wait
walk                  a result queue of two                            result queue overflow (required)
walk                  the walk's kept result leaves out the slot it    one entry per tile and set index
                      allocated
walk                  a kept walk result reused across a set index     touch of an entry that holds another tile
                      change
walk                  a kept lane result reused across a set index     frame release of an entry still needed
                      change
walk                  a lane lookup presented before its credit        lane lookup misses a needed tile
walk                  a lane lookup that waits for its credit by       liveness: every group is read
                      comparing each cycle
walk                  allocation leaves the slot state as it was       tile end on a slot state never written
===================== ================================================ ===============================================

What the models leave out
-------------------------

* Tile data, post mapping, bank and alert words, windows and the lane
  datapath.
* The walk's passes over 2x2 tile rectangles. The models walk the lanes'
  passes, one a cycle in the pipeline model, and so assume what TRG tile
  cache states, that every tile a lane touches lies in a walk pass of its
  unit. The seeded fault that skips a pass shows what follows when it does
  not: the lanes read an entry that nothing holds for them.
* Fill faults in the pipeline model, which the message model covers.
* The arrival time of groups at stage 1, which the pipeline model loads as
  soon as it is free. A free choice of arrival makes it run past five
  minutes. A tile is 2 beats instead of 18, and a slot records only which
  tile and frame wrote it and whether every beat came from that tile.
* Three of the four directory sets, the per-lane split of a pass beyond two
  lane groups (lanes on the modeled tile and lanes on other sets), the group
  buffer in front of stage 1, stages 8 and 9 and the lanes.
* In the pipeline model: the walk's own pipeline. It has no walk register,
  compare, allocate or write register: a walk step compares in a cycle
  without a lane key in the input register, allocates or touches, and
  writes the entry, the request queue and the slot state table at the end
  of that cycle, which is three cycles earlier than in the RTL. The credit
  group then moves at the same edge, and the lead counts the groups that
  the walk has reached, not those that its walk register has numbered. The
  walk model has the walk's registers.
* In the pipeline model: the arbiter reads the slot state table at stage 5.
  The RTL reads it at stage 4 and updates its copies in the skid and stage
  5 registers with every tile end, which gives the same state in every
  cycle (TRG tile cache, Arbitration at stage 5). RTL assertions check the
  copies against the tile ends.
* The sizes of the design: 32 entries, 16 outstanding requests, a request
  queue of 16, 4,000 groups of lead and a 16-cycle write wait are 2, 2 (1
  in the walk model), 2 (1 in the pipeline model), 4 in the pipeline model
  and 3 in the walk model, and 1. Three walk passes in flight with one skid
  register are as in the design. The pipeline model does not reach the
  third entry of the result queue, and the walk model does (K7).
* Core resets in the cache models. A core reset frees every entry and resets
  the fetch unit with the core, so it only restarts from the cold start that
  both models begin with.
* The control and status channels of the register transfer. Each is one
  held register behind the same handshake, the set channel's case of one
  word with no sequence, and like the set channel's held register it is
  loaded only while its own side is out of reset. The unit testbench of
  ``cfg_cdc`` checks that neither changes while the other side can take
  it, with each reset swept across the take window (TRG verification).
* Fairness. Liveness is checked as reachability from every state, so a cycle
  that only an unfair choice of inputs keeps going is not reported.
* In the walk model: three of the four directory sets, whose allocations
  appear only as a cycle taken from the modeled set, a pass that does not
  complete and a request in the queue. Their spare choice and their own
  fills are not modeled. The walk pass covers one tile of the modeled set,
  and the lanes read only tiles of their own unit's walk passes, which is
  what TRG tile cache states and the seeded fault of the pipeline model
  checks.
* In the walk model: the fill beats, fill faults and the write wait (a tile
  ends in one step), stages 5 to 7 as separate stages, the skid buffer of
  stage 5 and the stall seen a cycle late (stages 1 to 4 hold in the cycle
  in which the granted pass is not served), which the pipeline model has,
  need masks (every lane pass and walk pass needs its tile of the modeled
  set), rows of more than one unit, a tile of its own for the third frame,
  16 requests outstanding (1) and a queue of 16 (2). The pass split's input
  buffer and its output register are left out, because the free arrival of
  rows covers their timing.
* In the transfer model: 6 heads and 12 words (2 and 3 here), refused
  commits, which change nothing, the ``written`` bits (software writes every
  word before a commit), the frame sequencer's choice of head (any head that
  holds a set, at any edge) and its one-cycle bus register. The stalls of a
  copy or a load, which the RTL does not have, cover more orders than the
  RTL allows.
* The RTL's order of work. The shared port, the kept results, the result
  queue and the slot state table were modeled from TRG tile cache before
  their RTL, and the walk path, the credit group and the lead limit were
  brought to the RTL afterwards. The earlier models were written while the
  RTL of the same units was being written and were brought in line with its
  rules afterwards, and the hold of a set transfer during the frame
  sequencer's copy was modeled after the RTL had it. The transfer word by
  word was modeled before its RTL.

Testbench cases
---------------

Each counterexample and each collision that the models reach is a testbench
case. The cases check the core's set, the enable vector and the pixels
against the reference model.

======= =========================================================================================
case    description
======= =========================================================================================
TC-T1a  ``presetn`` length (T1). Commit head 0. Its first request rises at the second ``pclk``
        edge after the access phase. Hold ``presetn`` low for exactly 40 ns, starting 0 to 4
        ``clk`` cycles after that edge, then write the head, ``COMMIT`` and ``CTRL`` from the
        first ``pclk`` cycle after release. The head's frames must use one committed set whole,
        and the new one once ``COMMIT`` reads 0.
TC-T1b  ``rst_n`` length (T1, T2). Hold ``rst_n`` low for exactly 50 ns, starting in each
        ``clk`` cycle from the take of a word (``set_ack`` rising) to the fall of its request,
        for words 0, 5 and 11. The set is sent again from word 0, ``STATUS`` shows the head
        holding a set, and the next frames use the committed set whole.
TC-T2   Resend of an uncommitted write (T5, R3-2). Commit head 0 with set A and wait until
        ``COMMIT`` reads 0. Write ``POS_X`` of head 0 with a new value and do not commit.
        Pulse ``rst_n`` (50 ns). Every frame of head 0 after the reset uses A, with the old
        ``POS_X``.
TC-T3   Writes during the transfer (T5, R3-2). Commit head 0, and in the accesses that follow
        write all twelve registers of head 0 with values that differ in every word, so that
        some are written before their word is sent and some after. Frames use the committed
        set whole, and the new values only after the next commit.
TC-T4   Each reset alone after each word (T3, R3-3). For k = 0 to 11, commit a head whose new
        set differs from the old in every word and assert ``rst_n`` alone (50 ns) in the
        cycle after the core takes word k. No frame of the head starts before the whole set
        has arrived again, and then it uses the new set. Repeat with ``presetn`` alone
        (40 ns): the head's next frames use the old set, or the new one only for k = 11,
        whole.
TC-T5   APB read-back during the transfer (R3-4). Commit head 0, then read its registers back
        one after another in every ``pclk`` cycle until ``COMMIT`` reads 0. Every read
        returns the staged value without wait states, and frames use the committed set
        whole.
TC-T6   Commits that meet a frame start (``test=commits``, T6). A commit of a head 1 to 12
        beats before a frame of the same head ends, with successive sets that differ in
        every word, timed so that the set's last word arrives in each ``clk`` cycle from 13
        before to 13 after the frame sequencer starts to load that head. Every frame uses
        one committed set whole.
TC-T7   Commit during a resend. Commit heads 0 and 1, pulse ``rst_n``, and while head 0 is
        sent again commit it with a new set, once for each word k = 0 to 11 in flight. The
        commit completes without ``apb_pslverr``, frames of head 0 use the old or the new
        set whole, and the new one once ``COMMIT`` reads 0.
TC-T8   A full receive buffer (T6). Commit heads 0 and 1 in one write while the frame
        sequencer loads head 0, so that head 1's word 0 arrives while head 0's set waits
        to be copied. Both heads' frames use their new sets whole.
TC-C1   Cold start: the first group of a frame after reset and after a head change to disjoint
        tiles waits at stage 1 until its tiles are allocated. A watchdog on the first beat.
TC-C2   Full set: one post per pixel at heading 0, so a row needs far more than 32 tiles of a
        set. The walk waits on a full set and every row completes with the right pixels.
TC-C3   Wide groups: below four pixels per post, groups of two or more passes whose windows
        read two tiles of one set, with the fill latency at 500 cycles.
TC-C4   Frame changes: two heads that read the same tiles, so the next frame allocates its own
        entries for tiles that the ending frame still holds, and a third frame on the first
        frame's set index. Checks the pixels of the last row and the first beat of each frame.
TC-C5   Bad tiles: ``fill_rsp_last`` on beat 0 and beat 16, no last on beat 17 with the last on
        beat 18 or 19, and a beat with no request outstanding, each followed by good tiles. The
        bad tile draws the no-data code, later tiles are correct, and ``FILL_STATUS`` counts.
TC-C6   Need mask beyond the kept result (K2): heading 0 at 4 pixels per post, so a window keeps
        its first tile for about four groups and then reaches into the next tile column. A group
        whose first tile equals the previous group's but whose window first touches the next
        column (and so a tile of a third set, allocated for its own unit) must take the port.
        Pixels must equal the reference model, the port-use count of the group must be 1, and the
        RTL assertion that a lane result never misses a needed set must hold. Repeat at 2 pixels
        per post, where a group can need no tile of a set that the next group with the same first
        tile needs.
TC-C7   Kept result across a frame start (K3): one head, own-ship position, heading and range
        unchanged between frames, so the last group of frame F and the first of frame F+1 have
        the same first tile and level. The fetch model returns different alert bits on every
        fetch of a tile. The first row of F+1 must show the alert bits of F+1's fetch, which
        shows that its first group took the port and read its own set index's entries. The walk
        must allocate every tile again for F+1.
TC-C8   Set index, level and head changes (K3): two heads at the same position, first with
        different map ranges (levels), then with the same range. Every frame's first group must
        take the port, and the pixels of the last row of each frame and the first beat of the
        next must equal the reference model.
TC-C9   Bad tile through a kept result: heading 0 at 4 pixels per post, ``fill_rsp_last`` on beat
        5 of a tile that four consecutive groups read with one first tile. Every lane on that
        tile must give the no-data code, in the groups that reused the kept result as in the one
        that took the port. After the next frame release the slot is reallocated to a good tile,
        whose lanes must show ``bad`` = 0.
TC-C10  Lookup waits (K4): a cold start after reset and a head change to disjoint tiles with the
        fill latency at 500 cycles. The first group must wait at stage 1 for its credit without
        taking the port, the walk must keep the port on every cycle the lanes leave free, and a
        watchdog on the first beat must not fire. The RTL asserts that no lane key is ever
        refused the port (``a_lane_port``).
TC-C11  Full set with the lane lookup on the port (R3-1): one post per pixel at heading 0, so
        every group has a new first tile and takes the port in every cycle that it issues, while
        the walk waits on a full set. Every row must complete (watchdog per row) with the right
        pixels.
TC-C12  Results queued under a stall (K7): below four pixels per post, with the fill latency at
        500 cycles, a group whose window alternates between two tiles of one set in its two
        passes, behind a group that waits at stage 5 on its filling tile. The skid buffer and
        stages 2 to 4 then hold four passes, each with a new first tile, so three results queue.
        Pixels must equal the reference model, and the RTL asserts that the result queue never
        takes a fourth result (``a_queue_room``), that every pass in stages 2 to 4 that took the
        port has exactly one result on its way or queued (``a_result_count``), and that stage 4
        takes the oldest (``a_result_order``).
TC-C13  Walk kept result with an allocation (K5): below four pixels per post, a unit whose walk
        pass misses a tile, followed by a walk pass with the same first tile and a need within
        it. The tile must be requested once (count ``fill_req`` handshakes per tile), and the RTL
        asserts that a lookup matches at most one entry of a set (``a_one_match``).
TC-C14  Slot state on reallocation (K6): at one post per pixel with the fill latency at 500
        cycles, slots are evicted and reallocated while their old tiles are valid. The lanes of
        each new tile must wait for its fill, and the RTL asserts that every tile end finds its
        slot state and its entry filling (``a_end_filling`` in the slot state table and the
        directory) and the arbiter's copies of the state filling (``a_copy_filling``,
        ``a_skid_copy_filling``).
TC-C15  Walk compares beside lane keys (K9): one post per pixel at heading 0 after a head change to
        disjoint tiles, so that lane keys reach the directory's input register in most cycles while
        the walk still has passes that compare. Every tile must be requested once per frame (count
        ``fill_req`` handshakes per tile), pixels must equal the reference model, and the RTL
        asserts that a comparing walk pass is never taken beside a lane key (``a_lane_port``) and
        that every touch finds the tile that its pass compared (``a_touch_tag``).
======= =========================================================================================

The races that a testbench reaches only by chance are kept as RTL
assertions, which every testbench run checks in every cycle.

================================================================== ==================================
check                                                              assertion (module)
================================================================== ==================================
a lane result never misses a tile of its pass's need mask          ``a_lookup_hits`` (dir_lookup)
the result queue never takes a result while full                   ``a_queue_room`` (dir_lookup)
every pass in stages 2 to 4 that took the port has exactly one     ``a_result_count`` (dir_lookup)
result on its way or queued
stage 4 takes the oldest waiting result, so the results are taken  ``a_result_order`` (dir_lookup)
in the order of their keys
a lane key is never refused the port                               ``a_lane_port`` (tile_dir)
a lookup matches at most one entry of a set                        ``a_one_match`` (tile_dir)
an allocation takes only a free entry or a valid entry that is not ``a_allocate_spare`` (tile_dir)
held
a touch finds the tile that its pass compared, or for a reusing    ``a_touch_tag`` (tile_dir)
pass the tile of its kept key
a reusing walk pass finds every set of its need in the kept ways   ``a_reuse_covered`` (tile_dir)
a tile end finds its entry filling                                 ``a_end_filling`` (tile_dir)
a frame release finds no filling entry of its set index            ``a_release_filled`` (tile_dir)
no walk pass is taken while the compare and skid registers are     ``a_skid_room`` (tile_dir)
both full and the compare register does not move
the request queue never takes a push while full                    ``a_request_room`` (prefetch)
a tile end finds its slot state filling                            ``a_end_filling`` (slot_state)
a tile end on a slot that a waiting pass needs finds the pass's    ``a_copy_filling``,
copy of the state filling                                          ``a_skid_copy_filling``
                                                                   (bank_arbiter)
================================================================== ==================================

Three checks of the models have no RTL assertion. A read at stage 7 of the
tag that its pass compared would need the key carried beside the slot
numbers through stages 5 to 7. A fill write to a filling slot only is not
seen by the directory, which sees the tile's end (``a_end_filling``). An
entry that a pass in stages 2 to 5 compared staying held for the pass's
group would need the group number beside each pass. The models check all
three.
