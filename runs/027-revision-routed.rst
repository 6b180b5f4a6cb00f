027 Revision 3 routed, and the SRAM clock pins
==============================================

Run 025 judged the revision's netlist at global route, where it overflows on
11,323 to 24,667 gcell edges. This run took it through the clock tree and
detailed routing with the flow's own gate (``make flow-gate``), to see what
the router makes of that overflow. It routes: every trial below ends with
no router violation, no antenna net and no unrouted net. What remains is
timing.

======= ================================================ ========== ========== ========= ========= ==========
trial   flow                                             tree WNS   routed     routed    routed    endpoints
                                                         (ns)       WNS (ns)   TNS (ns)  hold (ns) failing
======= ================================================ ========== ========== ========= ========= ==========
a       commit 9fb3688 (the RTL of run 025's trial g)    +0.149     -5.011     -17.5     -0.480    12
b       commit 33b6205 (the RTL with run 025's timing    -1.134     -14.106    -2,511    -0.702    111
        fixes)
c       b with the SRAM clock pins on register leaves    +0.337     -5.176     -17.5     +0.020    15
        (commit 333f8be)
d       c with each bank port's read registers in a      +0.245     -5.110     -366      +0.029    147
        strip beside its pins (``runs/027/
        bank-register-strips.patch``)
e       d with the port-1 strips alone (port-0           +0.386     -4.099     -21.4     +0.048    12
        registers left to the placer)
======= ================================================ ========== ========== ========= ========= ==========

Timing is the flow's own, at ss for setup and ff for hold, on the router's
parasitics. Trial d's patch applies to commit 333f8be with ``git apply``; trial e skips
port 0 in its loop.
Trial a is the continuous integration dry run of that commit,
trials b to d ran from clean build folders with eight threads, and c and d
reuse b's synthesis (c also its placement).

The SRAM clock pins
-------------------

In trial b the worst hold path ran from a side's write staging register to
an SRAM's ``din0``, -0.702 ns, because the tree builder had put the twelve
SRAMs on a tree of their own that reached their clock pins up to 3 ns after
the registers (11.17 ns against 8.12 ns of insertion at ss in trial a). The
clock tree stage now takes the SRAM clock pins off the clock net while the
tree is built, and then joins each to the nearest leaf of the register tree
that no clock gate drives, 27 to 529 um from the leaf's buffer. On the same
placement (trial c) hold is met at every path (+0.020 ns at ff), the tree
stage's setup goes from -1.134 to +0.337 ns, and the routed setup from
-14.106 to -5.176 ns.

What remains
------------

Four of trial c's 15 failing endpoints are SRAM reads into the bank
registers, which get half a cycle: bank 0's port-0 register ``bank0[13]``
stands 525 um from its macro and its route runs 5.3 mm (-5.176 ns), and the
worst three others run 3.3 to 4.5 mm for 110 to 1,010 um. The other eleven
miss by 0.15 ns or less (the walk pass's group adder, the directory's spare
choice, the lookup's kept tile). Strips beside each bank port's pins (trial
d) put the port-0 registers in the bands, where the router still detoured
bank 0's read data (3.7 mm for 203 um), moved the half cycle's miss to the
next stage (bank register to lane post select, -3.316 ns over 1.1 mm) and
left the east region's reset tree with 30 buffers over 3.8 mm (recovery
-1.748 ns on 85 endpoints), so it was not kept. With the port-1 strips alone
(trial e, the same patch with port 0 left out) the worst read is bank 0's
port 0 again (-4.099 ns, its register 824 um from the macro, routed over 5.5
mm), and bank 0's port-1 register in its strip still missed by 0.515 ns on a
route 15 times its distance; TNS went from -17.5 to -21.4 ns, so this was
not kept either. The port-0 reads need their registers near pins that face
the bands, which trial d shows the bands cannot hold as they are.

========================= ============= ========
stage (trial c)           cell area mm2 growth
========================= ============= ========
synthesis                 1.179
scan flops and taps       1.384         +17.3%
placement and repair      1.470         +6.3%
clock tree and hold       1.520         +3.4%
routing repair and hold   1.545         +1.7%
========================= ============= ========

Not run
-------

Sign-off, extraction and the project's own checks of the routed layout
(scan shift and capture, four-state, clock tree, equivalence beyond the
integration run's) on any trial; placer seeds other than the flow's. The
read registers' placement and the eleven small misses are the next work, by
placement for the first and by an ECO on the routed database for the rest.
