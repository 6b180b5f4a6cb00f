TRG register set transfer
=========================

The only crossings in ``trg`` are between ``pclk`` and ``clk``. Software
writes a head's staged registers on ``pclk`` and commits them. A commit
copies the staged registers into the head's committed set, which is held
data in the ``pclk`` domain, and starts a transfer. The core copies the
committed set into its own copy of the head's set when it sees the
synchronized request. The head enable vector of ``CTRL`` crosses the same
way, and the status that ``STATUS`` and ``FILL_STATUS`` read crosses back
from the core by the same scheme in the other direction.

Every transfer is a four-phase handshake on two levels, a request from the
sending side and an acknowledge from the receiving side. Each level is
driven by a flop and enters the other domain through a two-stage
synchronizer (``sync_bit``). The meaning of a level never depends on how
many transfers came before it, so a reset of either side, at any moment,
leaves both sides in states from which the next transfer is correct.

Signals
-------

======================= ============ ============ =====================================================
signal                  from         to           meaning
======================= ============ ============ =====================================================
``apb_alive``           ``pclk``     ``clk``      1 while the APB side is out of reset
``core_alive``          ``clk``      ``pclk``     1 while the core is out of reset
``config_request[c]``   ``pclk``     ``clk``      channel c holds data for the core (c = 0 to 5 heads,
                                                  6 the enable vector)
``config_ack[c]``       ``clk``      ``pclk``     the core has taken channel c
``status_request``      ``clk``      ``pclk``     the status snapshot is held for the APB side
``status_ack``          ``pclk``     ``clk``      the APB side has taken the snapshot
committed set h         ``pclk``     ``clk``      held data of channel h, 280 bits (``head_set_t``)
held enable             ``pclk``     ``clk``      held data of channel 6, 6 bits
status snapshot         ``clk``      ``pclk``     held data, 6 bits head holds a set, 16 bits responses
                                                  discarded, 16 bits tiles marked bad
======================= ============ ============ =====================================================

``apb_alive`` and ``core_alive`` are flops that are cleared by their own
domain's reset and set in the first cycle after it is released. The
synchronizers in each domain are cleared by that domain's reset. Held data
registers have no reset, and are never sampled by a synchronizer.

Every path between the two clocks starts at a flop and ends either at the
first stage of a ``sync_bit`` or at a register that loads only while the
synchronized request of its channel says the data are held.

=================================== ========================================= =====================================
source (``cfg_cdc``)                destination                               qualified by
=================================== ========================================= =====================================
``apb_alive``, ``config_request``,  ``u_sync_apb_alive``,                     two-stage synchronizer
``status_ack``                      ``g_channel_sync[c].u_sync_request``,
                                    ``u_sync_status_ack``
``core_alive``, ``config_ack``,     ``u_sync_core_alive``,                    two-stage synchronizer
``status_request``                  ``g_channel_sync[c].u_sync_ack``,
                                    ``u_sync_status_request``
``g_committed[h].value``            ``g_core_set[h].value``                   ``take[h]``, through its clock gate
``held_enable``                     ``enable``                                ``take[6]``
``snapshot_holds``,                 ``status_holds``, ``status_discarded``,   ``status_take``
``snapshot_discarded``,             ``status_bad``
``snapshot_bad``
=================================== ========================================= =====================================

Configuration channels
----------------------

Each channel has, on the ``pclk`` side, a state of ``idle``, ``load``,
``request`` or ``release``, the request flop, and a flag ``resend``. Head
channels also have a flag ``has_set`` that says a commit has been accepted
since the APB side left reset. All of these are cleared by ``presetn``.

============ ================= =====================================================================
state        request level     next state
============ ================= =====================================================================
``idle``     0                 ``load`` on an accepted commit (heads), on a ``CTRL`` write or a pending
                               ``CTRL`` update (channel 6), or when ``resend`` is set and
                               ``core_alive`` is seen as 1
``load``     0                 ``request``. The held data were written at the edge that entered
                               ``load`` (commit or ``CTRL`` update) or are unchanged (resend)
``request``  1                 ``release`` when ``config_ack`` is seen as 1
``release``  0                 ``idle`` when ``config_ack`` is seen as 0
============ ================= =====================================================================

A commit of head h is accepted only in ``idle``. ``COMMIT`` reads 1 for a
head whose channel is not in ``idle``. A write to ``COMMIT`` that names any
head whose channel is not in ``idle`` completes with ``apb_pslverr`` and
commits no head. The slave decides this in the setup phase, because it
answers without wait states, and no head channel starts a resend while a
write to ``COMMIT`` is on the bus, so a channel found idle in the setup
phase is still idle when the commit takes effect at the end of the access
phase. An accepted commit writes the committed set from the staged
registers and sets ``has_set``. The held data of a channel therefore change
only at the edge that leaves ``idle``.

``resend`` is set in every ``pclk`` cycle in which ``core_alive`` is seen as
0, for every head channel with ``has_set`` (or a commit in that cycle) and
for channel 6. It is cleared when the channel leaves ``idle``, unless it is
set in the same cycle. A set can therefore be sent twice, for example a
commit accepted while ``core_alive`` is still seen as 0 after either reset.
The second transfer carries the same whole set, and taking a set has no
effect beyond writing the copy, so the repeat is harmless. A write to ``CTRL`` sets a flag ``dirty``,
which is set by ``presetn`` and cleared when channel 6 leaves ``idle``. The
held enable is written from ``CTRL`` whenever channel 6 leaves ``idle``,
for a resend as well. A ``CTRL`` write while channel 6 is
busy is therefore sent when it is next idle, and the value 0 that ``CTRL``
takes at ``presetn`` is always sent to the core.

On the ``clk`` side each channel has the acknowledge flop, cleared by
``rst_n``. With ``request`` the synchronized request, ``alive`` the
synchronized ``apb_alive`` and ``ack`` the acknowledge:

* the core takes the held data in a cycle where ``request``, ``alive`` and
  not ``ack`` hold, and the frame sequencer is not copying that head's set
  into an active set, and sets ``ack``;
* ``ack`` is cleared in a cycle where ``request`` is 0.

The frame sequencer copies a head's set to the lane zone one 32-bit word a
cycle. A take during the copy would give the frame half of each set, so a
request that meets a copy of its head waits until the copy ends, at most
ten cycles.

Taking a head's data writes the core's copy of that head's set and sets the
head's ``holds`` bit. Taking channel 6 writes the core's enable vector. The
core's copies, ``holds`` and the enable vector are cleared by ``rst_n``.

Status channel
--------------

The status channel runs the same four states with the roles swapped. The
core writes the snapshot on leaving ``idle``, which it does whenever the
channel is idle, so the APB side sees a new snapshot about every ten ``pclk``
cycles. The ``pclk`` side takes the snapshot when ``status_request`` is seen
as 1, its acknowledge is 0 and ``core_alive`` is seen as 1. While
``core_alive`` is seen as 0 the ``pclk`` side clears its copy, so ``STATUS``
bits 5:0 and ``FILL_STATUS`` read 0 and ``STATUS`` bit 8 reads 0.

Frame start after a core reset
------------------------------

After ``rst_n`` is released the core holds no set and its enable vector is
0. It starts no frame until it has taken channel 6 and holds a set for every
head whose enable bit is 1. From its first frame start on, it renders the
enabled heads that hold a set in round-robin order, as the interface
document describes. The APB side sends every committed set and the enable
vector again after it sees ``core_alive`` fall and rise, so the wait ends as
soon as these transfers arrive, or, for an enabled head that has never been
committed, when software commits it.

Resets
------

========================= ==============================================================================
event                     effect on the crossings
========================= ==============================================================================
``rst_n`` alone           The core's acknowledges, status request, ``core_alive``, copies, ``holds``
                          bits and enable vector are cleared. A channel in ``request`` waits and is
                          taken after the core leaves reset. A channel in ``release`` sees its
                          acknowledge fall and returns to ``idle``. Every channel with a set is sent
                          again once ``core_alive`` is seen as 1. The APB side's status copy reads 0
                          while ``core_alive`` is seen as 0.
``presetn`` alone         Every channel returns to ``idle`` with its request at 0, and ``has_set`` is
                          cleared. The core sees the request fall and clears its acknowledge. A
                          request already seen by the core together with ``apb_alive`` may still be
                          taken whole, at most three ``clk`` cycles after ``presetn`` falls, and is
                          otherwise dropped. The order is free. The core keeps its copies, ``holds``
                          bits and enable vector, and goes on rendering. Once out of reset the APB side
                          sends ``CTRL`` (0), so no frame starts after that until ``CTRL`` is written
                          again. The core's status channel waits in ``request`` or returns to
                          ``idle``, and the next snapshot is taken normally.
both                      Each side as above. No frame starts until a set has been committed for
                          every enabled head.
========================= ==============================================================================

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 200 ns with both clocks running,
as the interface document states. The design needs less.

* ``core_alive`` must be seen as 0 by the ``pclk`` side, so that every set
  is sent again. The level stays 0 for the whole reset and two ``clk``
  cycles after it, and the synchronizer needs two ``pclk`` cycles (40 ns) to
  pass it.
* After ``presetn`` falls, the core may still take a request that was in
  its synchronizer, at most three ``clk`` cycles (28 ns) later, and clears
  the acknowledge of that take one cycle after that (four ``clk`` cycles,
  37 ns). The APB side must not leave reset before then, or it could see
  the stale acknowledge and complete a handshake that the core never took.
  The held data cannot change before the APB side has left reset and
  accepted a commit, which is at least the reset length plus two ``pclk``
  cycles later.
* ``rst_n`` must span at least two ``pclk`` edges (40 ns), the depth of the
  acknowledge synchronizer, for the same reason in the other direction, so
  that the APB side never completes a handshake against an acknowledge from
  before the core reset.
* After ``rst_n`` falls, the ``pclk`` side may still take the status
  snapshot for two ``pclk`` cycles (40 ns). The core writes a new snapshot
  only after it has left reset.

Each synchronizer passes a level in two to three cycles of its own clock,
so every handshake in flight is cleared or completed within 100 ns. The
pipeline, the tile cache and the output FIFO are cleared asynchronously and
need no minimum length.

Scan
----

While ``scan_mode`` is 1 the reset synchronizers pass ``rst_n`` and
``presetn`` straight through, so a scan shift or capture never resets a
domain. ``apb_alive``, ``core_alive``, the request and acknowledge flops and
the synchronizers are scan flops like every other. A synchronizer's first
stage never ends a chain.

Checks for the model
--------------------

A model of these channels must show, for any interleaving of the two
clocks, synchronizer delays of two or three cycles, and a reset of either
side asserted at any moment and held for the minimum length:

* the held data of a channel never change while the core can take them,
  that is while ``config_request`` is 1 or while the core's synchronized
  request can still be 1;
* every set the core takes is one that was committed, whole;
* after any sequence of resets and commits ends, the core's copy of each
  head with ``has_set`` equals that head's committed set, and its enable
  vector equals ``CTRL``;
* every channel returns to ``idle``, and no side waits forever.
