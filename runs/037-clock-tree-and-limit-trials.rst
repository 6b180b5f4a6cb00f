037 Clock tree, limit and ECO trials
====================================

Trials after run 036, whose sign-off of ``trg`` was open on setup (-0.039
ns at ss on 4 endpoints of the prefetcher's split stage) and on one clock
leaf (159 ps at tt), with the own clock tree check failing at ss and tt.
Each layout trial ran the flow at eight threads on a copy of run 036's
placed stages, from the stage named; sign-off figures come from ``signoff
run signoff/trg.toml --only slack,electrical,clocks`` on the trial's final
layout, and clock tree figures from the own check on that run's
parasitics. ECO trials ran the ECO stage alone at six threads on the
frozen layout named.

Causes found
------------

* The tree builder read a skew limit of 0.4 ns as room to build a deeper
  tree: 14 levels, 7.57 to 8.18 ns of latency and 611 ps of skew on run
  036's placement. With 0.15 ns it built 4.69 to 4.97 ns and 283 ps on the
  same placement (0.1 and 0.2 ns gave the same tree). The split stage's
  failing path had lost 1.09 ns to skew, its capture registers clocked
  ahead of its launch registers, and the derated spread of 6.3 ns of
  latency put 1,438 registers beyond 278 ps of the mean at ss.
* SRAM clock pins join the nearest leaf of the register tree. Some leaves
  also drive further tree buffers, and some drive only clock gates, which
  the tree reaches about 1 ns early: an SRAM clock pin on such a leaf was
  1.01 to 1.19 ns ahead of the register mean at ss.
* With the lower latency the closing repair ended with 11 to 14 pins over
  a limit (FIFO outputs whose first buffer stood 225 um away round the
  macro, a hold buffer of the smallest size on 370 um of wire). Each round
  that mended them lost setup elsewhere and was taken back.
* In the ECO, delay cells replaced by a wider clock delay buffer and cells
  that the repair sized up were legalized away from their places where the
  next site was taken, which the frozen placement counts (run 036: 4
  beyond the exceptions; a trial on run 036's layout: 43 sized-up cells).

Trials
------

===== ====================================================== ============== =====================================
trial change (from)                                          flow close     sign-off
===== ====================================================== ============== =====================================
k1    tree skew limit 0.15 ns (tree)                         +0.088 ns,     setup and clocks pass; 16 slew and 9
                                                             11 limit pins  capacitance pins (FIFO outputs, one
                                                                            SRAM input); clock tree: registers
                                                                            pass at every corner, 4 SRAM pins
                                                                            at ss (-1,190 ps), 2 at tt
k1b   k1 with the last pins over a limit each buffered       +0.088 ns,     not run
      after their driver (closing stage)                     0 limit pins
k2    k1b with SRAM clock pins on leaves that drive          -0.108 ns,     setup +0.124 ns, hold +0.049 ns,
      registers alone (tree)                                 3 limit pins   clocks pass; 6 slew pins on one
                                                             after the      net; clock tree: 11 registers at
                                                             buffers        +279 ps at ss, 2 SRAM pins at ss
                                                                            (-1,014 ps, on a leaf of clock
                                                                            gates), 1 at tt
k3    k2 with a second pass, buffers halfway along the wire  -0.108 ns,     setup +0.124 ns; 3 slew pins, on wires
      where only loads are over (closing stage)              0 limit pins   of 1.7 mm and 0.4 mm between two
                                                                            buffers, which the flow read at 1.13
                                                                            to 1.19 ns and sign-off at 1.26 to
                                                                            1.29 ns
k4    k3 with clock gates' leaves left out for SRAM clock    -0.308 ns      not run: the FIFO macros' half-cycle
      pins (tree)                                                           reads fail, their clock no longer
                                                                            1 ns early
k5    k3, buffering every net with a pin within 15% of its   -0.105 ns,     not run: mux selects of many loads
      slew limit or 5% of its load limit (closing stage)     234 pins near  at 2.0 ns, behind a single buffer
                                                             a limit
k6    k5 on nets of up to four loads only (closing stage)    -0.109 ns      setup passes; 2 slew pins (1.24 ns)
                                                                            on a net of three loads over 1.4 mm,
                                                                            which the buffer made worse
k7    k6, with a buffer in front of SRAM outputs and         -0.108 ns,     not run: one net of three loads left
      halfway repeaters on nets of one load only (closing    2 limit pins   at 1.30 ns
      stage)
k8    k7, with a repeater halfway to up to four far loads    -0.102 ns,     setup passes; 2 slew pins (1.27 ns)
      that are near a limit, driving them alone (closing     3 limit pins   at an antenna diode left on the
      stage)                                                                driver's wire, and at the repeater
k9    k8, with the antenna diodes nearer the far loads       -0.109 ns,     setup +0.129 ns, hold +0.051 ns;
      going with them (closing stage)                        0 limit pins   electrical and clocks pass at every
                                                                            corner and mode
===== ====================================================== ============== =====================================

ECO trials, each from the frozen layout named, with the ECO's own targets
measured by the project's check:

===== ====================================================== ========================================================
trial change (frozen layout)                                 result
===== ====================================================== ========================================================
e1    a delay cell whose buffer would grow over a taken      54 delay cells kept in place as buf_1 with the buffer
      site becomes buf_1 with the buffer ahead of it (run    ahead; 43 sized-up cells of the split stage moved
      036)
e1b   e1, and a cell that the repair sized up keeps its      0 frozen cells moved; area +0.20%, hold buffers 0.70%,
      frozen size where the next sites are taken (run 036)   no banned cell, outline, rows, macros and pins
                                                             unchanged
e2    e1b (k1)                                               setup at ss on the updated rules -1.325 ns (TNS
                                                             -94.9), against -0.280 ns before the ECO and +0.018
                                                             ns under the kit's rules; 0 cells moved
e3    e2 with each split's first gate at the banned cell's   -1.601 ns (TNS -246.9): a frozen nor3_1 drove the
      drive where it fits and the second at drive 2 (k1)     larger second gate over 39 fF at 1.89 ns of slew
e4    e3 with the second gate at the banned cell's drive     -1.154 ns (TNS -122.4)
      (k1)
===== ====================================================== ========================================================

The ECO's own setup repair, timed on the frozen layout's parasitics with
the new nets estimated, was taken back in every trial, since timed in full
it ended worse than it began. The split gates on the split stage's paths
add 1.2 to 1.6 ns where the frozen layout kept 0.02 ns.

Kept
----

The tree skew limit of 0.15 ns, SRAM clock pins on leaves of registers
alone, the closing stage's two passes of buffers on the last pins over a
limit, and the ECO's rules that keep every frozen cell in its place and
each split's drives. Run 038 is the sign-off of that flow.
