TRG design review
=================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below was shown with a
failing case, and the plan was changed as the fix column states. A second
set of cases, found later by reading the plan and the requirements, follows
in its own table. The last column names the test or run that covers each
row.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At 10 lanes with ``pix_tready`` high, a 1280-pixel row is 128 groups
       but 160 beats, and the FIFO takes one beat a cycle, so 32 beats a row
       pile up in front of it.
     - high
     - The front end spends ``LANES`` pixel credits a group and gains eight a
       cycle, so it issues at most one beat a cycle.
     - ``make bench-lanes`` (the workload at 9 and 10 lanes, pixels against
       the bench's model, an occupancy bound)
   * - 2
     - The first group of a frame compares its tags before the prefetcher
       has allocated anything, reaches stage 3 without slots and is held
       there for good.
     - high
     - A group whose tiles are not all allocated waits at stage 1 and
       compares again. A filling entry counts as allocated, and the arbiter
       grants only lanes whose slots are valid.
     - cache protocol model (cold start); bench runs ``test=pixels`` (basic) and
       ``test=core_reset`` (frame start after reset and after a head change
       to disjoint tiles, watchdog on the first beat)
   * - 3
     - A reset of one side breaks a toggle handshake by parity: a head
       committed twice is never taken after a core reset, and an APB reset
       changes some heads in the core and not others.
     - high
     - Each side sends a synchronized out-of-reset level. After a core reset
       every committed set is sent again, and no frame starts until each
       enabled head has one. During an APB reset the core ignores requests
       and keeps its sets.
     - commit handshake model; bench runs ``test=transfers`` (commits) and
       ``test=reset_sweep``
   * - 4
     - With ``scan_en`` at 1 and both reset pins inactive, a zero shifted
       into a reset synchronizer's last stage resets the domain during
       shift.
     - high
     - The synchronizer wrapper passes the reset pin through in scan mode.
       The bypass follows ``scan_mode`` (second review, case 3).
     - scan shift simulation of the routed netlist through every chain
       (``make scan-shift``) and the scan capture simulation
       (``make scan-capture``)
   * - 5
     - The alert macro over a bank with two bands and the spine is 1,163 um,
       more than the 1,135 um core that 56% gave.
     - high
     - The alert macros stand over the FIFO macros (844 um), and the spine is
       what the outline leaves.
     - the floorplan check's macro stack item (``make grt``); the sign-off
       macro check; runs/009
   * - 6
     - A 220 um spine has 323 met3 tracks, and the cut beside a central
       window carried about 620 wires.
     - high
     - A full-height lane zone holds the window, lane post select and lanes.
       Each side sends 128 bits of rotated data and receives a 45-bit
       command, about 300 wires a boundary against about 470 tracks.
     - the floorplan gate (``make grt``): global route overflow and met3 use
       at the lane zone's cuts. It still fails (runs 007 and 009), and the
       item is open.
   * - 7
     - Directory, arbiter, crossbar, lanes and packer did not fit the spine
       (72%, 80% with keep-outs), and the directory overlapped the lanes.
     - high
     - The lane zone holds the row mapper, arbiter, window, lanes and packer.
       The directory, prefetcher, fill unit and frame sequencer stand in the
       spine beside it.
     - per-zone utilization in the floorplan check (``make grt``). The lane
       zone and the spine stand at 66 to 72%, and the items are open.
   * - 8
     - At a head change the last groups of one frame took the next head's
       altitude, map level and ``pix_tdest``.
     - medium
     - Two active sets, and a set index carried with every group.
     - test basic of bench run ``test=pixels`` (two heads that differ in
       altitude and map level, last row and first beat of each frame against
       the model)
   * - 9
     - With eight requests outstanding a cold row at 45 degrees missed 0.6
       pixels per cycle per lane once the fetch latency passed about 300
       cycles.
     - medium
     - 16 requests outstanding, the next frame's set taken early, and the
       interface states 500 cycles as the latency up to which the bar holds.
     - bench run ``test=workload`` (500 cycles, headings around the circle,
       frame starts and head changes) and ``test=latency``
   * - 10
     - After a core reset alone, stale beats from an unreset fetch unit
       paired with new requests.
     - medium
     - The fetch unit is reset with ``rst_n``. A beat that no request expects
       is discarded, and an early ``fill_rsp_last`` marks the tile bad, both
       counted.
     - bench runs ``test=core_reset`` and ``test=tile_faults`` (fill_faults)
   * - 11
     - A fully associative 128-entry directory with five lookups is about
       31,000 cells, against the 14,000 planned.
     - medium
     - Four sets of 32 chosen by (tile_x[0], tile_y[0]).
     - cell count by unit at the first synthesis (runs/001); the cache
       protocol models' full-set case

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A frame at 32 pixels per post stays cached, so alert bits that the
       fetch unit has since changed are never fetched again and a new warning
       is never drawn.
     - high
     - Every entry carries the set index of its frame, lookups match only
       their own index, and all entries of an index are freed once its
       frame's last group has passed the SRAM read stage.
     - bench run ``test=alert_update``; cache protocol model
   * - 2
     - An early ``fill_rsp_last`` left the tile with no defined state, so it
       either hung the lanes or showed the slot's previous tile, and the next
       beat's meaning was open.
     - high
     - ``fill_rsp_last`` always ends a tile. A bad tile is valid with a bad
       flag, and its pixels take the no-data code.
     - bench run ``test=tile_faults`` (fill_faults); cache protocol model
   * - 3
     - The reset bypass followed ``scan_en``, so a capture cycle reset the
       domain from a scan flop and lost the loaded pattern.
     - high
     - A ``scan_mode`` input, held through load, capture and unload, selects
       the bypass.
     - scan load, capture and unload simulation of the routed netlist
       (``make scan-capture``, with a self-test that drops ``scan_mode``)
   * - 4
     - An APB reset during a set transfer cleared the held registers while
       the core captured them, so the core could take a mixture.
     - high
     - The held-data registers have no reset and change only on an accepted
       commit, which is accepted only while no transfer of the head is
       pending.
     - bench run ``test=reset_sweep``; commit handshake model
   * - 5
     - Below one or two pixels per post a group spans three tile columns,
       two of them in one directory set, and the middle one was never looked
       up.
     - high
     - A group whose posts do not fit one 4x4 window is served in passes of
       contiguous lanes, each within one window, and the prefetcher follows
       the same order.
     - bench run ``test=small_scales`` (small_scale); request pipeline model

Floorplan revision
------------------

The second floorplan (the plan's Revision 2) was reviewed by recomputing its
budgets against the run records of the first full pass. The table gives each
finding, what this repository changed for it, and the run or test that
measures the result. Where the measured figure still misses its limit, the
miss is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The region table did not close: at 62% the lane zone holds
       0.546 mm2, and outside it 0.930 mm2 of room met 0.996 mm2 of cells,
       with no room left for margin strips or the ECO's 3%.
     - high
     - The fill unit stands in the lane zone. The frame sequencer stays in
       the west spine beside the register sets, because its active sets feed
       the row mapper there; the lane zone's share of each set travels on the
       row link. The synthesis margin fell from 1.0 to 0.3 ns, synthesis
       prices wire against area, and data slew is held to 1.2 ns in place
       of 0.75 ns, which took placement repair from +12.7% to +6.2% of
       area. Every unit is fenced, and margin strips are left along both
       boundaries.
     - floorplan check, region items (runs 011 to 014, 017 and 018); placed
       at 1.47 mm2 (run 018), the lane zone (69.9%) and the east region
       (70.6%) still stand above their limits; the directory synthesizes to
       25,582 cells against the 12,000 planned (run 022)
   * - R2-2
     - The directory group did not fit one side's spine: 0.41 mm2 at 88% of
       the east spine.
     - high
     - The directory and the prefetcher stand in the east region, which
       takes in the east spine, channels and bands. The prefetcher's walk
       pass (0.09 mm2) moved to the lane zone. A fence that held the
       directory within 1,650 um of the boundary was tried and taken out.
     - floorplan check (runs 012, 013 and 017); the directory's lookup round
       trip is the worst setup path of the layout, and with the prefetcher's
       walk in the west region the east spine still overflows on the
       directory's own wiring (run 017); stand-ins with one compare port a
       set in place of two take the east's overflow from 18,660 to 4,664
       gcell edges, and half the entries only to 9,592 (run 022)
   * - R2-3
     - The fill beats did not fit the bands: each band needed the 76-wire
       beat bus against 48 to 51 usable tracks.
     - high
     - Beats cross to the staging as two 32-bit halves on consecutive
       cycles (45 wires to each side), the next tile's beats are taken while
       the last tile's words drain, and the eight alert words of a tile are
       staged together, so a tile takes 36 cycles. Each half of
       ``pix_tdata`` leaves under its FIFO macro.
     - workload throughput figure (0.657 before the other changes),
       ``test=tile_faults`` (fill_faults), ``test=alert_update``, ``test=latency``,
       ``tests/unit/fill``; cut items of the floorplan check
   * - R2-4
     - The west boundary exceeded its tracks: 489 wires against 367.
     - high
     - The row descriptors and the lane zone's share of each active set
       cross on a 16-bit row link, and the alert macros moved to the row
       ends.
     - nets across the west boundary 870 to 317, spine cut 182% to 60%
       (runs 011 and 012); ``test=small_scales`` (small_scale), ``test=transfers`` (commits)
   * - R2-5
     - The east boundary left out the buses that cross it: 649 wires
       against 367.
     - high
     - The fill unit stands under the ``fill_`` pins, the directory takes
       the window's first tile (30 wires instead of 100) and the row link
       replaces the row descriptor bus. The bands beside the banks were
       thinned from 40 to 15 um, which gave the spine 41 um.
     - floorplan check, east cut items (runs 011 to 014 and 018); the east
       spine still carries about twice its tracks (191% in run 018)

RTL changes of the revision
---------------------------

Each change keeps the ports, the 14-cycle bound and the throughput bar, and
landed with the bench, coverage and mutants passing (sign-off's function
checks on the merged RTL: bench 16 of 16, coverage 99.9% and 99.7%, mutants
27 of 30 and 14 of 20, ``bench_lane_pixels_per_cycle`` 0.657).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - change
     - reason
     - covered by
   * - Row link: the row mapper, the frame sequencer and both active sets
       stay in the west spine and send set packets (the lane tags' 121
       bits) and row packets (5 flits, 11 on a frame's first row) over 19
       wires; the group walk in the lane zone makes the groups, and the
       prefetcher receives its own rows.
     - R2-4 and R2-5: the row descriptor, the group and both active sets
       crossed the west boundary (870 nets by the synthesized netlist, run
       011).
     - every bench run, with the assertions ``a_front_latency``,
       ``a_lane_latency``, ``a_set_loaded``, ``a_frame_free`` and
       ``a_no_overflow``; ``make model-check``; short rows of 8 to 1,280
       pixels (specification, Short rows); 317 nets across the west
       boundary (run 012)
   * - Fill halves: each kept beat crosses to the staging as two 32-bit
       halves, the next tile's beats are taken while the last tile drains,
       and each side stages a tile's eight alert words.
     - R2-3: the 76-wire beat bus did not fit a band.
     - ``test=tile_faults`` (fill_faults), ``test=alert_update``, ``test=latency``,
       ``tests/unit/fill`` (with a broken copy of the unit that must fail);
       throughput 0.657
   * - Directory lookup by the window's first tile: the directory forms the
       other three tiles, one column and one row on.
     - R2-5: the four 24-bit tags made the lookup 100 wires across the east
       boundary; it is 30 now.
     - every bench run; the RTL's pass always sets the high tile one above
       the low one (``dir_pass``, stage 1)
   * - Output FIFO: the 27 data bits that no read uses are no longer stored.
     - The mutant report named a FIFO data bit that no output reads; the
       flops and macro bits served no function.
     - ``test=tile_faults`` (fill_faults) catches the redrawn FIFO mutant; mutants 27 of 30

Revision 3
----------

Revision 2 did not route (run 018: 27,315 overflowing gcell edges), and
stand-ins traced the overflow to the directory's second compare port and to
the register sets' wide multiplexers (run 022). Revision 3 shares one compare
port a set between the lane lookup and the walk, keeps the last result of
each lookup, moves the arbiter's tile states into the lane zone, registers
the lookup at both ends, makes the register sets word files with a
word-serial crossing, takes the reset off data registers and ends every
scan chain at the west edge. Its review worked cases through the first
draft, and each finding was fixed before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A kept lane miss hangs the block. At two pixels per post a row
       touches 40 tiles of a set that holds 32. A group that looks up a tile
       before the walk has allocated it keeps the miss for every later group
       with the same key, or, comparing again each cycle, holds the port so
       that the walk never allocates.
     - high
     - A lane lookup is presented only after its group's credit, so it
       always hits. A kept result is reused only where the new pass's need
       mask lies within the need of the pass that took the port, has a valid
       bit that reset clears, and no lookup waits by comparing again.
     - bench runs ``test=small_scales`` (small_scale_full_set) and ``test=kept_lookup``;
       cache pipeline and walk models, seeded faults for a kept miss, a
       lookup before its credit and a lookup that compares while it waits
       (findings K2 and K4)
   * - R3-2
     - A core reset resent uncommitted writes: with the staged registers as
       the only copy on the APB side, ``rst_n`` alone after an uncommitted
       write sent the new position with the old one's other fields.
     - high
     - Each head keeps its committed set as a word file on the ``pclk``
       side, and a resend reads only that file.
     - bench run ``test=core_reset_sets`` (core_reset_uncommitted); transfer model, seeded
       fault that resends from the staged file (finding T5)
   * - R3-3
     - A word-serial transfer can tear a set: a frame start between two
       words takes a mixed set, and either reset alone after a word leaves
       a mixed copy.
     - high
     - The core takes the words into one receive buffer and copies it into
       the head's copy one word a cycle only after a whole sequence. An
       incomplete sequence is discarded and sent again from its first word,
       and the frame sequencer never loads a copy that is being written.
     - bench runs ``test=transfers`` (transfer_frame_sweep),
       ``test=reset_sweep`` (each reset at its minimum length, started in
       every cycle of words 0 and 11 of a transfer and of the cycles after
       it, and in every 37th cycle of words 1 to 10) and
       ``test=core_reset_sets`` (resend_commit_sweep); transfer model
       (findings T1, T5 and T6)
   * - R3-4
     - The crossing's held data shared the staged file's read port, so an
       APB read-back of the head during a transfer switched the word under a
       held request.
     - medium
     - Each word crosses from a 32-bit held register loaded before its
       request rises, and the APB read multiplexer reads only the staged
       files.
     - bench run ``test=transfers`` (transfer_apb_sweep); transfer model, seeded fault
       with the held data on the read port; the sign-off's crossings check
       on the routed layout (not yet run on this revision)
   * - R3-5
     - A plain register stage on the reset of a region, chained for scan,
       would drive the region's reset from shifted data.
     - medium
     - A regional reset stage, where one is needed, is an instance of the
       reset synchronizer wrapper, which passes the reset through while
       ``scan_mode`` is 1.
     - the scan shift check through every chain (``make scan-shift``, run
       024 on the new chain order); the layout has no regional stage yet,
       so the case is not exercised

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - change
     - reason
     - covered by
   * - One compare port a set, shared by the lane lookup (first) and the
       walk, with the walk's key joined at the directory's input register
       and each lookup's last result kept.
     - The east spine's overflow followed the number of compare ports: one
       port left 4,664 of 18,660 overflowing edges in the east (run 022).
     - every bench run; ``test=kept_lookup``, ``test=tile_faults``
       (``bad_tile_kept_lookup``); the workload run's port counts (run 025:
       lane 31,367 compares and 45,443 reuses, walk 28,828 and 10,031, in
       92,977 cycles; the walk leads the lanes by 63 groups at least);
       throughput 0.661
   * - The lane zone keeps a state for each slot (filling, valid, bad), and
       the arbiter reads it by slot number.
     - The directory's 256 ``slot_valid`` and ``slot_bad`` wires crossed the
       east boundary, and the arbiter depended on the lookup's cycle.
     - ``test=tile_faults`` (fill_faults and bad_tile_kept_lookup); seeded fault of
       an allocation that does not write the state (finding K6)
   * - The lookup is registered at both ends and takes the two spare
       cycles, so the pipeline uses all 14.
     - The lookup round trip was the worst path of run 018 (-8.236 ns at
       ss), and a register at each end removed it in trial d of run 022.
     - the latency assertions of every bench run; ``test=latency``
   * - Register sets as 32-bit word files with one read port, one held
       register, a receive buffer in the core, and the active sets loaded a
       word a cycle.
     - 91% of the west spine's overflowing wire belonged to the register
       sets' 280-bit multiplexers (run 022).
     - ``test=transfers`` (commits) and the transfer runs above; the west spine's
       overflow fell from 6,467 to 2,547 edges with the stand-ins (run 024)
   * - Resets only on states, valid bits, counters, pointers and handshake
       levels.
     - The core reset's net reached every register, and recovery missed by
       18.223 ns at ss (run 018).
     - runs with a random initial state (``+verilator+rand+reset+2``); the
       four-state check
   * - The core reset reaches the west spine, the lane zone and the east
       region each through a regional stage of its own (an instance of the
       reset wrapper), which the pin clears and which releases two edges
       after the synchronizer.
     - One reset net along the strip missed recovery at ss by 0.970 ns, 39
       buffers over 5.0 mm for 1.1 mm of distance (run 025, trial b).
     - no recovery path fails at global route in run 025's trial g; every
       bench run resets through the stages; ``make scan-shift`` on a routed
       netlist with the stages in is not yet run
   * - The walk pass holds the prefetcher's row buffer and row walk in the
       lane zone, and only its passes cross to the prefetcher, into a queue
       of two.
     - The walk's handshake and counts crossed the east boundary in one
       cycle (-1.912 ns at global route, run 025, trial b).
     - every bench run (on commit 33b6205 the workload gives 0.663 pixels
       per cycle per lane and the walk leads by 66 groups at least)
   * - The directory registers the fill unit's tile end where it arrives,
       and holds its compare port's select and tags in flip-flops.
     - The tile end and the port select reached all 128 entries in the
       cycle they were formed (-0.529 and -0.696 ns, run 025, trial b).
     - cache pipeline model with the tile end a cycle late; every bench run
   * - Tile requests leave from a buffer of two in the fill unit, and each
       crossbar side registers the fill half-beats where they arrive.
     - The request port and the half-beat staging were driven from logic
       more than a millimetre away (-0.504 ns, run 025, trial b).
     - ``test=fill_faults``, ``test=latency`` and every bench run
   * - Scan chains start and end at the flops nearest their own ports on the
       west edge.
     - ``scan_out[7]`` missed by 8.923 ns in the functional mode, from a
       directory register at the far end of its chain (run 018).
     - floorplan check, chain items; ``make scan-shift`` on the routed
       netlist (run 024)
