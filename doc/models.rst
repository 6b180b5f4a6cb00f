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
no pass, groups that have left stage 5) are undefined, so that states that
differ only in dead data are stored once.

======================= =========== ======== =======
model                   states      time     verdict
======================= =========== ======== =======
``cache_messages.m``    576,348     19 s     pass
``cache_pipeline.m``    98,126      26 s     pass
``walk_pipeline.m``     815,836     155 s    pass
``config_transfer.m``   2,475,834   170 s    pass
======================= =========== ======== =======

The figures are from ``make model MODEL_THREADS=2`` on the commit that added
the walk model. Times include the liveness pass, which runs on one thread
and takes most of the time, and were taken while other jobs shared the
machine (load average about 17 on 15 cores). The walk model is the one
near the limit. Its safety pass takes about a minute. The transfer model's
figures are from ``make model-transfer`` on 3 threads on the commit that
made the transfer word by word, with the load average about 9.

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

Post fetch pipeline
-------------------

``cache_pipeline.m`` models the same directory set and units cycle by cycle:
one rule firing is one ``clk`` cycle, and all registers change together from
the values before the edge. The inputs of a cycle are chosen freely:
``fill_req_ready``, ``fill_rsp_valid``, whether a fill write takes port 0 now
or waits, whether the lanes of the pass that read other sets are served,
which valid entry that is not held is evicted, and whether the stall of the
cycle before holds stage 2.

=================== =================================================================
item                modeled
=================== =================================================================
stage 1             the group register, loaded with the next group as soon as it is
                    free. A pass after the first issues two cycles after the one
                    before (rebase, then issue)
stage 2             compare against the directory before the edge and a credit for
                    the group. The pass moves while the skid buffer is empty, and
                    the stall of the cycle before may hold it. The last pass spends
                    the credit
skid buffer         one pass, loaded when stage 2 moves in a stall cycle
stage 3             lanes of the modeled tile are served when its entry is valid and
                    no fill write takes port 0, the lanes of other sets when the
                    input says so. A command goes to stage 4 for every cycle that
                    serves lanes, and the pass leaves when all lanes are served
stages 4 and 5      command flight and the read. The command that completes a group
                    releases its entries and, with ``frame_end``, the frame's
walk                one lane pass a cycle, at most 2 credits ahead of stage 2, units,
                    touches and allocations as in the message model, a touch wins
                    over a release in the same cycle and an allocation over a frame
                    release
fill unit           request queue of 1, 2 outstanding, beats taken only when the
                    write buffer is empty, the buffer written when the arbiter leaves
                    port 0 or after 1 cycle of waiting, valid set after the tile's
                    last buffer write, the next tile's beats only after that. Fill
                    faults are off (``FAULTS`` = 0), because they change only when
                    an entry becomes valid and the message model checks them. With
                    ``FAULTS`` = 1 the model takes under four minutes
workload            5 groups in 3 frames. Group g reads tile tg, and at most one group
                    has a second pass on tile t1, over every choice of the tiles
=================== =================================================================

TRG tile cache says that stages 1 and 2 see the stall through a registered
ready. The RTL takes that ready from the skid buffer (ready while it is
empty), which lets stage 2 move one cycle earlier after a stall. The optional
hold covers both forms in one run.

The checks are those of the message model, read at stage 5, and in addition:
the skid buffer never overflows, a pass in stage 3 still finds the entry that
it compared at stage 2, and no group leaves stage 5 while one of its passes
is still in the pipeline.

One directory set stands for the four. The sets share only the walk order and
the wait of a pass for all its tiles, and a pass needs at most one tile of
each set, so every collision inside a set appears with one set. A set of 32
entries is modeled with 2 because the protocol treats all entries of a set
alike and the size matters only through the full set. With 2 entries the
set is full when two groups ahead of the walk hold it, and a walk unit can
need both entries for itself, which is the limiting case (C3 below).

Prefetch walk
-------------

``walk_pipeline.m`` models the walk of TRG tile cache, Walk pipeline,
cycle by cycle for one directory set, with the directory states that it
reads and writes and the lane lookup that depends on them. One rule firing
is one ``clk`` cycle, and every register changes together from the values
before the edge. The inputs of a cycle are chosen freely: the arrival of the
next row descriptor, whether another directory set takes the cycle's
allocation or still misses, ``fill_req_ready``, the end of the oldest
outstanding tile, whether the lanes of the granted pass are served, and
which valid entry that is not held is evicted.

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
walk register       presented while the credit is below ``LEAD`` (2 groups), taken
                    while fewer than 3 passes are in flight or the write register
                    reports one done
compare, skid       compare against the entries before the edge, with the fold of the
                    write register's allocation, a skid register behind the compare
                    register, and the fold again in every cycle that a pass waits
allocate            spare entry (lowest free, then a valid entry that is not held,
                    leaving out the entries that the write register allocates or
                    touches), room in the request queue counting the write register's
                    allocation, completion when nothing misses
write               allocation and touch written at the edge that ends the cycle,
                    priority allocate, tile end, touch, frame release, release.
                    ``walk_done`` pops the oldest pass and adds its unit's credit
request queue       2 entries, 1 request outstanding. A request takes its tile from the
                    oldest pass in flight, as the prefetcher does. Another set's
                    allocation places a request that only fills the queue and the link
lane lookup         stage 2 needs a match and a credit, the last pass of a group takes
                    the credit. Stages 3 to 5 are one step that reads when the entry is
                    valid, and the group that completes there releases its entries and,
                    at a frame end, its frame's
workload            unit 0 with tiles t00 and t01, unit 1 with t10 and t11, units 2 and
                    3 with t2 and t3, over every choice of the 3 tiles. Group 0 reads the
                    first tile of unit 0, group 1 its last tile, group 2 every tile of
                    unit 1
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
                     compared
requests             every filling entry has exactly one request queued or outstanding,
                     every request names a filling entry with its tile and set index, no
                     entry has two, and the queue never overflows
passes               no walk pass is lost in the skid register, at most 3 are in flight,
                     the prefetcher's count agrees with the directory's registers, and
                     passes complete in the order in which they were taken
residency            the lane lookup matches only entries that the walk holds for a group
                     at or after its own, the granted pass reads a held entry, and the
                     read at stage 5 finds a valid entry with the tile that the fill
                     wrote for that frame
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
follow them.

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
T2  Without the resend after a core reset, the core's copy stays empty after         The resend is in the design.
    ``rst_n`` and the settled state never holds the committed set.
T3  A sequence that a reset cuts is never completed: a word that does not continue   No change. A set is taken whole or
    the sequence held is dropped and so is the sequence, and the APB side sends      not at all across either reset.
    word 0 first after any reset of either side.
T4  ``apb_alive`` in the take condition is redundant here as before: ``presetn``     Information only.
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
C5  The RTL takes the ready of stage 2 from the skid buffer, where TRG tile cache   Both pass. The document may name the
    describes the stall seen one cycle late. The skid form lets stage 2 move one    skid buffer's ready.
    cycle earlier after a stall.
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
W3  The credit that the lane lookup needs is added by ``walk_done`` of a unit's     Correct as built. A credit on the
    last walk pass, at the same edge as its last touch. A credit on an earlier pass first pass fails the model.
    lets a lane pass move on with an entry that the walk has not yet marked held
    for its group.
T5  The review's designs fail (see the seeded faults). Reading the staged file,   The committed file is sent, the
    head 0 is committed and word 0 is written again in the next access, before       receive buffer copies only a whole
    it is sent: the core receives the new word with the committed words 1 and 2     sequence, and the held register is
    (R3-2). Writing straight into the copy, a core reset in the middle of a          a register of its own. The model
    transfer leaves a copy of words never written, which the next load takes        passes with all three.
    (R3-3). Sharing the read port, an APB read of word 1 of head 0 while word 0 is
    requested makes the core take word 1's data as word 0 (R3-4).
T6  The copy into a core copy and the frame sequencer's load each go one word a     Both holds are in the RTL, and the
    cycle in word order, so neither can overtake the other: without stalls in the   model lets each side stand still, so
    model, removing either hold leaves every check passing. A copy can wait up to   that each hold is needed. A take
    13 cycles for a load and then takes 12, while the next word can be taken 15     waits while the buffer is full.
    cycles after the last, so the hold of the take while the buffer is full is
    needed.
=== =============================================================================== ======================================

Decisions made where the documents are silent:

* ``queued`` set by a core reset in the cycle that chooses word 0 of the head
  wins over the clear, and a commit's set of ``pending`` wins over the clear
  at the end of word 11. The words of a set go in register order, a word 0
  always starts a new sequence, and a commit is refused while pending but
  accepted during a resend. TRG register set transfer says so.
* A tile ends at its ``fill_rsp_last``, also after a late last, and its entry
  becomes valid at the edge of its last buffer write.
* The walk of a frame may start on a set index one cycle after the previous
  frame on that index has released its entries. The design waits until that
  frame has left the lanes, which is later, so the model covers it.
* Group numbers do not wrap in the models. The 12-bit numbers of the design
  stay unique because the walk is at most 4,000 groups ahead of stage 2 and
  stages 2 to 5 hold at most five groups. That bound is argued, not checked.

Seeded faults
-------------

A model whose checks never fail proves little, so ``make model-seeded`` runs
each model with one fault written into it, and passes only if every faulty
model fails. The faults of the review's designs, and the take while the
receive buffer is full, pass only if the model fails on the check named
below. With ``MODEL_THREADS=2`` the cache models' 18 faults were all caught
in about seven minutes, and with 3 threads the transfer model's 10 in about
ten minutes, each by the check below.

===================== ================================================ ===============================================
model                 fault                                            caught by
===================== ================================================ ===============================================
cache messages        eviction ignores ``held``                        eviction of an entry still needed
cache messages        release on a group's first pass                  group leaves stage 5 with a pass still to read
cache messages        no frame gate on a reused set index              frame release of an entry still needed
cache pipeline        stage 2 ignores the skid buffer                  skid buffer overflow
cache pipeline        grant on a filling slot                          read of an entry that is not valid
cache pipeline        release on a group's first pass                  group leaves stage 5 with a pass still to read
cache pipeline        stage 2 moves without a credit                   groups leave stage 5 in order
cache pipeline        release wins over a touch in the same cycle      eviction of an entry still needed
cache pipeline        walk misses the second pass of a wide group      eviction of an entry still needed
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
walk                  credit on the first walk pass of a unit          lane lookup relies on an entry that the walk
                                                                       has not held
walk                  release wins over a touch in the same cycle      lane lookup relies on an entry that the walk
                                                                       has not held
walk                  no frame gate on the row descriptors             frame release while a walk pass of its set
                                                                       index is under way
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
  buffer in front of stage 1, stages 6 and 7 and the lanes.
* The sizes of the design: 32 entries, 16 outstanding requests, a request
  queue of 16, 4,000 groups of walk lead and a 16-cycle write wait are 2, 2,
  2 (1 in the pipeline model), 2 and 1.
* Core resets in the cache models. A core reset frees every entry and resets
  the fetch unit with the core, so it only restarts from the cold start that
  both models begin with.
* The control and status channels of the register transfer. Each is one
  held register behind the same handshake, the set channel's case of one
  word with no sequence.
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
  ends in one step), the lanes' stages 3 to 5 as separate stages and the
  skid buffer of stage 3 (the pipeline model has them), rows of more than
  one unit, the lead limit of 4,000 groups (2 here), 16 requests
  outstanding (1) and a queue of 16 (2). The dir_pass input buffer and its
  output register are left out, because the free arrival of rows covers
  their timing.
* In the transfer model: 6 heads and 12 words (2 and 3 here), refused
  commits, which change nothing, the ``written`` bits (software writes every
  word before a commit), the frame sequencer's choice of head (any head that
  holds a set, at any edge) and its one-cycle bus register. The stalls of a
  copy or a load, which the RTL does not have, cover more orders than the
  RTL allows.
* The latest RTL changes. The models were written while the RTL of the same
  units was being written, not before it, and were brought in line with the
  RTL's rules afterwards. The walk pipeline was modeled after the RTL had it.
  The transfer word by word was modeled before its RTL.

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
        tiles waits at stage 2 until its tiles are allocated. A watchdog on the first beat.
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
======= =========================================================================================

The races that a testbench reaches only by chance are best kept as RTL
assertions, which the workload runs then check in every cycle:

* A slot read at stage 5 is valid and holds the tag that its pass compared.
* A fill write goes to a filling slot only.
* A frame release finds no filling entry of its set index.
* At most one entry of a set matches a lookup.
* An entry that a pass in stages 2 to 5 compared stays held, and the last
  group it names is not older than the pass's group.
* The queue of requests never takes a push while full, and no walk pass is
  taken while the compare and skid registers are both full and the compare
  register does not move.
* A touch from the write register finds the entry with the tag that the
  pass compared.
