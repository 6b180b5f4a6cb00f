001 First synthesis at full size
================================

The first synthesis of ``trg`` with ``post_fetch`` and all units in place, at
``LANES`` = 8, against the functional constraints at the slow corner
(ss_100C_1v60), with registers kept by name and the clock gates of the RTL
kept. No margin was given beyond the constraints' own uncertainty.

Result
------

======================== ======== ============
unit                     cells    area (um2)
======================== ======== ============
``u_post_fetch``         53,291   551,489
  (own logic)            13,646
  ``u_dir``              10,885
  ``u_xbar``             10,588
  ``u_prefetch``          6,037
  ``u_arbiter``           5,103
  ``u_lookup``            4,988
  ``u_fill``              2,044
``g_lane`` (8 lanes)     16,556   165,517
``u_row_mapper``          7,038    65,955
``u_cfg_cdc``             3,771    73,274
``u_apb_regs``            3,392    55,832
``u_out_pack``            2,100    21,019
``u_frame_seq``           2,009    23,188
top level and wrappers    1,838    12,412
total                    89,995   968,687
======================== ======== ============

21,694 of the cells are flip-flops. Synthesis reported the clock met by its
own estimate of the layout (FLOW-040, 0.005 ns to spare).

One lane is about 2,070 cells, so 7 lanes would give about 87,900 and 9
lanes about 92,100 before the crossbar's growth. ``LANES`` = 8 is the value
nearest 90,000, as the package has it.

With every flop counted at the size of its scan twin and taps at 1.6% of the
row area, the outline at 56% utilization came out at 4,630.82 by 1,156.00 um
of core (die 4,661.18 by 1,166.88 um, 5.44 mm2), within the 7 mm2 limit.

What followed
-------------

The first placement of this netlist missed the clock by 2 ns on deep logic in
the lanes (three full adders in a row, 1.3 ns each at the slow corner) and
the arbiter, with scan flops adding about 0.4 ns of setup and clock to output
on every path (run 002).
