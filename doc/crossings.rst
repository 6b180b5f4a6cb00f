TRG register set transfer
=========================

The only crossings in ``trg`` are between ``pclk`` and ``clk``. Software
writes a head's staged registers on ``pclk`` and commits them. A commit
copies the head's staged file into its committed file, and the committed
file is then sent to the core one 32-bit word at a time through a single
held register that all heads share. The core collects the words of a set in
one receive buffer and copies the buffer into its own copy of the head's set
only once the whole sequence has arrived. The frame sequencer loads the next
head's set from that copy into one of the two active sets, again one word a
cycle. The head enable vector of ``CTRL`` crosses in a channel of its own,
and the status that ``STATUS`` and ``FILL_STATUS`` read crosses back from the
core.

Every crossing is a four-phase handshake on two levels, a request from the
sending side and an acknowledge from the receiving side. Each level is driven
by a flop and enters the other domain through a two-stage synchronizer
(``sync_bit``). The meaning of a level never depends on how many transfers
came before it, so a reset of either side, at any moment, leaves both sides
in states from which the next transfer is correct. No bus wider than 32 data
bits and a word address runs between the register files.

Register files
--------------

A set is twelve words, one for each per-head register, in the order of the
register offsets: word k holds the register at offset 4k (``POS_X`` is word 0,
``DENSITY_B`` word 11). A word stores only the bits that its register defines,
280 bits a set, and the others read as 0. The staged and committed files,
the receive buffer and the core copies each have one read port that selects
a word. The active sets are read whole by the row mapper and the row link.

==================== ======= ====== ============================================ ============================
file                 clock   sets   written                                      read by
==================== ======= ====== ============================================ ============================
staged file          pclk    6      an APB write, one word                       APB read multiplexer
committed file       pclk    6      an accepted commit, every word at once from  set channel, into the held
                                    the head's staged file                       register
held register        pclk    1 word the set channel, in the cycle before its     the core's received word
                                    request rises
received word        clk     1 word a take of the set channel                    receive sequence
receive buffer       clk     1      a received word that starts or continues a   copy into the core's copy
                                    sequence
core copy            clk     6      the copy from the receive buffer, one word   frame sequencer
                                    a cycle
active set           clk     2      the frame sequencer, one word a cycle        row mapper, row link
==================== ======= ====== ============================================ ============================

A commit copies the staged file into the committed file bit for bit, with no
multiplexer, so the placer can keep the two files of a head together and the
copy does not run along the spine. The staged files and the committed files
are in ``apb_regs``, the held register and the received word in ``cfg_cdc``,
the receive buffer and the core copies in ``set_store``, and the active sets
in ``frame_seq``.

None of these files, nor the held register or the received word, has a
reset. Each is read only where a flop with a reset says that it has been
written:

* a staged word has a ``written`` bit, cleared by ``presetn`` and set by the
  first write to it. An unwritten word reads 0, and a commit records each
  word's ``written`` bit with it, so the word is sent as 0;
* a committed file is read only for a head with ``has_set``, which
  ``presetn`` clears and an accepted commit sets;
* the held register and the received word are read only under a request
  and a take;
* the receive buffer is copied only after a sequence of all twelve words
  has been written into it (``buffer_full``);
* a core copy is read only for a head whose ``holds`` bit is 1, which
  ``rst_n`` clears and the end of a copy into it sets;
* an active set is read only while it is ready (``set_ready``).

Signals
-------

======================= ============ ============ =====================================================
signal                  from         to           meaning
======================= ============ ============ =====================================================
``apb_alive``           ``pclk``     ``clk``      1 while the APB side is out of reset
``core_alive``          ``clk``      ``pclk``     1 while the core is out of reset
``set_request``         ``pclk``     ``clk``      the held register holds a word for the core
``set_ack``             ``clk``      ``pclk``     the core has taken the word
``control_request``     ``pclk``     ``clk``      the held enable vector is there for the core
``control_ack``         ``clk``      ``pclk``     the core has taken the enable vector
``status_request``      ``clk``      ``pclk``     the status snapshot is held for the APB side
``status_ack``          ``pclk``     ``clk``      the APB side has taken the snapshot
held register           ``pclk``     ``clk``      ``held_data`` (32 bits), ``held_word`` (4 bits),
                                                  ``held_head`` (3 bits)
held enable             ``pclk``     ``clk``      6 bits
status snapshot         ``clk``      ``pclk``     6 bits head holds a set, 16 bits responses
                                                  discarded, 16 bits tiles marked bad
======================= ============ ============ =====================================================

``apb_alive`` and ``core_alive`` are flops that are cleared by their own
domain's reset and set in the first cycle after it is released. The
synchronizers in each domain are cleared by that domain's reset.

Crossing paths
--------------

Every path between the two clocks starts at a flop and ends either at the
first stage of a ``sync_bit`` or at a register that loads only in a cycle
where the synchronized request of its channel says that the data are held.

=================================== ========================================= =====================================
source (``cfg_cdc``)                destination (``cfg_cdc``)                 qualified by
=================================== ========================================= =====================================
``apb_alive``, ``set_request``,     ``u_sync_apb_alive``,                     two-stage synchronizer
``control_request``, ``status_ack`` ``u_sync_set_request``,
                                    ``u_sync_control_request``,
                                    ``u_sync_status_ack``
``core_alive``, ``set_ack``,        ``u_sync_core_alive``,                    two-stage synchronizer
``control_ack``, ``status_request`` ``u_sync_set_ack``,
                                    ``u_sync_control_ack``,
                                    ``u_sync_status_request``
``held_data``, ``held_word``,       ``received_data``, ``received_word``,     ``set_take``, through its clock gate
``held_head``                       ``received_head``
``held_enable``                     ``enable``                                ``control_take``
``snapshot_holds``,                 ``status_holds``, ``status_discarded``,   ``status_take``
``snapshot_discarded``,             ``status_bad``
``snapshot_bad``
=================================== ========================================= =====================================

The held register is safe to sample because it is loaded only in a cycle
where the request is 0 and the acknowledge of the word before is seen at 0,
so the core's request synchronizer holds 0 in both stages. The request rises
one ``pclk`` cycle later and then needs at least two ``clk`` edges to pass the
synchronizer, while the paths from the held register are bounded to one
``clk`` period. The register is not loaded again until the acknowledge of
its word has been seen to rise and fall, and the core takes a word only
while its acknowledge is 0, so it never samples the register while it
changes. The APB read multiplexer reads only the staged files, so an APB
access never touches the held register. The held enable and the status
snapshot follow the same rule with their own channels.

A reset of the sending side drops its request at once, while the receiving
side's synchronizer may hold it for two more edges. Each held register is
therefore loaded only while its own side is out of reset. The held enable
loads only while ``apb_alive`` is 1 and the snapshot only while
``core_alive`` is 1. The held register of the set channel loads only when
``core_alive`` is seen as 1, which ``presetn`` clears at once, and a
reset of the receiving side clears that side's request synchronizer.

The receive buffer, the core copies and the active sets are written and read
on ``clk`` only, and the staged and committed files on ``pclk`` only, so none
of their paths crosses.

Set channel
-----------

APB side
~~~~~~~~

For every head the APB side keeps three flags, all cleared by ``presetn``:

* ``has_set``: a commit has been accepted since the APB side left reset;
* ``queued``: the committed file is to be sent from its first word;
* ``pending``: an accepted commit has not yet been delivered whole.

The channel itself has a state, the request flop, the head and word being
sent (``send_head``, ``send_word``) and a flag ``sending`` that says a
sequence is under way.

============ ================= =======================================================================
state        request level     next state
============ ================= =======================================================================
``idle``     0                 ``load`` when a word is chosen and ``core_alive`` is seen as 1
``load``     0                 ``request``. The held register was written at the edge that entered
                               ``load``
``request``  1                 ``release`` when ``set_ack`` is seen as 1
``release``  0                 ``load`` when ``set_ack`` is seen as 0, a word is chosen and
                               ``core_alive`` is seen as 1, otherwise ``idle`` when ``set_ack`` is
                               seen as 0
============ ================= =======================================================================

A word is chosen whenever the channel leaves ``idle`` or ``release``, in
this order:

#. If a sequence is under way, its head is not ``queued`` and its last word
   has not been sent, the next word of the same head.
#. Otherwise word 0 of the first ``queued`` head in round-robin order after
   ``send_head``. Its ``queued`` flag is cleared, and ``sending`` is set.

The held register then takes the head, the word address and the word of the
committed file. When the handshake of word 11 ends and the head is not
``queued``, the sequence is complete: ``sending`` is cleared, and so is
``pending``.

An accepted commit of head h sets ``queued``, ``pending`` and ``has_set``,
and writes every word of the committed file from the staged file at the end
of the access phase. If a sequence of h is under way, the word in the held
register completes its handshake, and h is then sent again from word 0 in
its round-robin turn. The core discards the incomplete sequence, so it never
takes words of two commits as one set.

``queued`` is set in every ``pclk`` cycle in which ``core_alive`` is seen as
0, for every head with ``has_set`` or a commit in that cycle. A set in the
same cycle as the clear on choosing word 0 wins. Every committed file is
therefore sent again from its first word after a core reset. The resend reads
the committed file, so it never carries a write that was not committed.

A commit is refused while its head is ``pending``, as TRG interface,
Registers states. It is accepted during a resend of the head, which then
starts again with the new committed file.

Core side
~~~~~~~~~

The core takes a word in a cycle where ``set_request`` is seen as 1,
``apb_alive`` is seen as 1, ``set_ack`` is 0 and the receive buffer is not
full (``set_take``). The take loads the held register into the received word
and sets ``set_ack``. ``set_ack`` is cleared in a cycle where ``set_request``
is seen as 0.

In the cycle after a take, ``set_store`` judges the received word against the
sequence it holds (``sequence_valid``, ``sequence_head``, ``sequence_next``):

========================================================== ===================================================
received word                                              action
========================================================== ===================================================
word 0 of any head                                         written to buffer word 0, a new sequence of that
                                                           head starts, any sequence held is dropped
the next word of the sequence held, of the same head       written to its buffer word
any other word                                             dropped, and the sequence held is dropped
========================================================== ===================================================

When word 11 is written the buffer is full, and no word is taken until it
has been copied. The copy writes the head's core copy from the buffer one
word a cycle, words 0 to 11, through a 32-bit copy bus register, and sets
the head's ``holds`` bit with the last word. It starts in a cycle where the
frame sequencer neither loads nor starts to load that head, and the frame
sequencer does not start to load a head whose copy is being written. A frame therefore always loads a set that
arrived whole, never half of one set and half of the next. A set that is
not complete when a reset comes is never copied.

Timing
~~~~~~

=========================================== ======== =============================================
step                                        clock    cycles
=========================================== ======== =============================================
``load``, held register to request          pclk     1
request to take and ``set_ack``             clk      2 to 3, 4 when the synchronizer resolves late
``set_ack`` to the request's fall           pclk     2 to 3, 4 when late
request's fall to ``set_ack``'s fall        clk      2 to 3, 4 when late
``set_ack``'s fall to the next ``load``     pclk     2 to 3, 4 when late
one word                                    both     5 to 7 pclk and 4 to 6 clk, 137 to 196 ns
                                                     (254 ns with every synchronizer late)
one set of 12 words                                  1.65 to 2.35 us (3.05 us)
take of word 11 to ``holds``                clk      15, and up to 13 more while the frame
                                                     sequencer loads that head
=========================================== ======== =============================================

A commit to an idle channel is therefore usable in the core after at most
3.3 us, and at the head's next frame start after that. A commit that waits
behind the sets of all five other heads, as after a core reset, is usable
after at most 18.6 us. ``pending`` falls when the handshake of word 11 ends,
at least ten ``clk`` cycles after its take, so ``holds`` is set at most 18
``clk`` cycles after ``COMMIT`` reads 0.

Control channel
---------------

The enable vector has its own channel with the states ``idle``, ``load``,
``request`` and ``release``, a request flop and a flag ``resend``, all
cleared by ``presetn``, and a flag ``dirty``, which ``presetn`` sets. It
leaves ``idle`` while ``apb_alive`` is 1, when ``dirty`` is set or when
``resend`` is set and ``core_alive`` is seen as 1, and the held enable is
written from ``CTRL`` at that edge. A write to ``CTRL`` sets ``dirty``, and leaving ``idle`` clears
it, so a ``CTRL`` write while the channel is busy is sent when it is next
idle, and the value 0 that ``CTRL`` takes at ``presetn`` is always sent.
``resend`` is set in every cycle in which ``core_alive`` is seen as 0 and
cleared on leaving ``idle``, the set winning. The core takes the held enable
in a cycle where ``control_request`` and ``apb_alive`` are seen as 1 and
``control_ack`` is 0 (``control_take``), and clears ``control_ack`` when the
request is seen as 0.

Status channel
--------------

The status channel runs the same four states with the roles swapped. The
core writes the snapshot on leaving ``idle``, which it does whenever the
channel is idle and ``core_alive`` is 1, so the APB side sees a new snapshot
about every ten ``pclk`` cycles. The first snapshot after ``rst_n`` is
written at the second ``clk`` edge after the regions leave reset. The ``pclk`` side takes the snapshot when ``status_request`` is seen
as 1, its acknowledge is 0 and ``core_alive`` is seen as 1. While
``core_alive`` is seen as 0 the ``pclk`` side clears its copy, so ``STATUS``
bits 5:0 and ``FILL_STATUS`` read 0 and ``STATUS`` bit 8 reads 0.

Frame start after a core reset
------------------------------

After ``rst_n`` is released the core holds no set and its enable vector is
0. It starts no frame until it has taken the enable vector and holds a set
for every head whose enable bit is 1. From its first frame start on, it
renders the enabled heads that hold a set in round-robin order, as TRG
interface describes. The APB side sends every committed set and the enable
vector again once it sees ``core_alive`` fall and rise, so the wait ends as
soon as these transfers arrive, or, for an enabled head that has never been
committed, when software commits it.

Resets
------

========================= ==============================================================================
event                     effect on the crossings
========================= ==============================================================================
``rst_n`` alone           The core's acknowledges, status request, ``core_alive``, received word valid,
                          sequence, ``buffer_full``, copy, ``holds`` bits and enable vector are
                          cleared, and the receive buffer and core copies count as empty. A word in
                          ``request`` waits and is taken after the core leaves reset, and is then
                          dropped unless it is a word 0. A channel in ``release`` sees its acknowledge
                          fall. Every head with ``has_set`` is queued while ``core_alive`` is seen as
                          0, so the next word chosen is word 0 of a committed file, and every
                          committed set is sent again, whole. The APB side's status copy reads 0
                          while ``core_alive`` is seen as 0. The status channel stays in
                          ``idle`` and the snapshot unchanged until ``core_alive`` is 1.
``presetn`` alone         The channels return to ``idle`` with their requests at 0, and ``has_set``,
                          ``queued``, ``pending`` and the ``written`` bits are cleared. The core sees
                          the requests fall and clears its acknowledges. A word already seen by the
                          core together with ``apb_alive`` may still be taken, at most three ``clk``
                          cycles after ``presetn`` falls. If it is word 11 of a sequence that the core
                          holds, that set is complete and is copied whole, otherwise the sequence
                          stays incomplete and is dropped by the next word 0. The held enable
                          keeps its value until ``apb_alive`` is 1. The core keeps its copies,
                          ``holds`` bits and enable vector, and goes on rendering. Once out of
                          reset the APB side sends ``CTRL`` (0), so no frame starts after that
                          until ``CTRL`` is written again. The core's status channel waits in
                          ``request`` or returns to ``idle``, and the next snapshot is taken normally.
both                      Each side as above. No frame starts until a set has been committed for
                          every enabled head.
========================= ==============================================================================

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

TRG interface, Resets gives each reset's minimum length with both clocks
running. It follows from the handshakes that each reset must clear:

* After ``presetn`` falls, the core may still take a word or the enable
  vector that was in its synchronizer, at the third ``clk`` edge at most,
  and clears the acknowledge at the fourth. The APB side must not leave
  reset before then, or it could see the stale acknowledge and end a
  handshake that the core never completed, and then load the held register
  while the core can still take it. Four ``clk`` cycles are 37.0 ns, so
  ``presetn`` is held for at least 40 ns.
* ``core_alive`` must be seen as 0 by the ``pclk`` side, so that every set is
  queued again, and the ``pclk`` side's acknowledge synchronizers must lose
  any acknowledge from before the core reset. Both need two ``pclk`` edges
  while ``rst_n`` is low. After ``rst_n`` falls the ``pclk`` side may also
  still take the status snapshot for two ``pclk`` cycles, and the core writes
  a new one only after it has left reset. Any interval of 50 ns holds two
  ``pclk`` edges, so ``rst_n`` is held for at least 50 ns.
* The received word, the receive sequence, the copy into a core copy and the
  frame sequencer's load are cleared asynchronously by ``rst_n`` and need no
  length of their own, and neither do the pipeline, the tile cache and the
  output FIFO.
* The length is counted at the pin. The regional reset stages are cleared
  by the pin and add no length.

Scan
----

While ``scan_mode`` is 1 the reset synchronizers pass ``rst_n`` and
``presetn`` straight through, so a scan shift or capture never resets a
domain. ``apb_alive``, ``core_alive``, the request and acknowledge flops and
the synchronizers are scan flops like every other. A synchronizer's first
stage never ends a chain.

Checks for the model
--------------------

A model of the set channel must show, for any interleaving of the two clocks,
synchronizer delays of two or three cycles, a reset of either side asserted
at any moment and held for the minimum length, writes, commits and APB reads
of a head at any moment, and a frame sequencer load in any cycle:

* the held register never changes while the core can take it, and the core
  takes only the word that the held register's address names;
* every sequence that the core completes is one committed set, whole, and
  never older than the set it replaces;
* every set that the frame sequencer loads into an active set is one
  committed set, whole;
* after any sequence of resets, writes and commits ends, the core's copy of
  each head with ``has_set`` equals that head's committed file;
* the channel returns to ``idle``, and no side waits forever.
