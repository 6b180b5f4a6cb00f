041 Throughput on the worst legal workload, sweeps in every cycle, crossings
============================================================================

Testbench runs on the RTL of commit 59ec6f0 (the crossings mend), outside
CI, at four jobs or fewer.

Throughput
----------

``make bench-throughput`` (commit 4f9d2cb) runs ``+test=throughput_sets``:
six heads, each frame of each head at a new random position, heading and
map level, four pixels per post, ``CTRL`` 0x3F, a fetch latency of 500
cycles and ``pix_tready`` at 1, in eight rounds that each start from an
idle block and end with ``CTRL`` at 0 and a drain. The least rate over any
32 rows inside a round, for seeds 1 to 4 (7 frames a round, 12 at 8 rows
and 96 at 1 row):

=========== =============================== =======
frame       seeds 1 to 4                    result
=========== =============================== =======
72 x 64     0.593 0.567 0.554 0.579         miss
80 x 64     0.594 0.588 0.618 0.649         miss
96 x 64     0.677 0.580 0.599 0.718         miss
128 x 64    0.768 0.794 0.683 0.843         pass
256 x 64    0.889 0.850 0.844 0.886         pass
1,280 x 64  0.692 0.688 0.688 0.708         pass
1,280 x 1   0.073 0.073 0.073 0.074         miss
1,280 x 8   0.465 0.468 0.459 0.431         miss
1,280 x 16  0.684 0.666 0.692 0.698         pass
1,280 x 24  0.666 0.695 0.674 0.644         pass
1,280 x 32  0.665 0.710 0.684 0.725         pass
1,280 x 40  0.732 0.705 0.688 0.729         pass
=========== =============================== =======

The grid took 13 minutes on four jobs, after a build of 13 minutes. Every
failing run failed on the rate alone. A second grid at seeds 5 to 12
(``THROUGHPUT_WIDTHS="80 88 96 104 112 128" THROUGHPUT_HEIGHTS="12 16 20
24"``) gave least rates of 0.524 (80), 0.621 (88), 0.653 (96), 0.582 (104),
0.647 (112), 0.665 (128), and 0.585 (12 rows), 0.610 (16), 0.657 (20),
0.613 (24).

Frames of 72 to 104 pixels lose at frame starts, since the next frame's
walk waits for the frame before the current one to leave the lanes and a
frame lasts only 700 to 1,000 cycles. Frames of 1 to 12 rows are bound by
the fetch interface: a one-row frame needs about 58 new tiles (45,843
requests in 784 frames), which 16 requests outstanding at 500 cycles take
at least 1,900 cycles to fetch. The misses are listed in signoff/pending
under ``bench_throughput``, and TRG specification, Throughput gives the
table.

Sweeps in every cycle
---------------------

``make bench-sweeps`` (commit 25c90ee) runs the three sweeps with
``+sweep_step=1``:

=============================== ============================================ ======= ======
run                             cycles swept                                 time    result
=============================== ============================================ ======= ======
``test=reset_sweep``            241 of 241 ``clk`` cycles, each reset kind   57.3 s  pass
``test=transfer_apb_sweep``     110 ``pclk`` cycles                          14.2 s  pass
``test=resend_commit_sweep``    112 of 112 ``pclk`` cycles                   9.1 s   pass
=============================== ============================================ ======= ======

Crossings
---------

``make crossing-hold`` (commit 69ce977) passed on the RTL, with no
placement of a reset that changed a held register while the other side
could take it, in 27 sweeps of at least 200 placements. It failed, as it
must, on the three copies of ``tests/cases/cdc``: the crossings before the
mend (held enable 140 placements, snapshot 519), a stale snapshot (first
status 4,000) and a held register loaded while its channel idles (113).
The same copy before the mend passed every frame check of
``test=reset_sweep``, and only the probes' crossing checks failed it.
