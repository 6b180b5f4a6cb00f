039 Crossings mend laid out, and the timing ECO
===============================================

The crossings mend (commit 59ec6f0: the held enable loads only while
``apb_alive`` is 1, the status channel leaves ``idle`` and loads its
snapshot only while ``core_alive`` is 1) was laid out with run 038's flow
at eight threads from synthesis, as trial t1. Sign-off figures come from
``signoff run signoff/trg.toml --only slack,electrical,clocks`` on the
trial's final layout.

Layout of the mend
------------------

Synthesis gave 95,948 cells (95,369 in run 038). The tree builder, with the
same 0.15 ns skew limit, built 6.84 to 7.24 ns of latency and 397 ps of
skew on the new placement (4.69 to 4.97 ns and 283 ps in run 038). Routing
ended with 0 violations and 0 antenna nets, and the closing stage at
-0.172 ns on the flow's extraction (TNS -5.12 ns, hold +0.085 ns).

Sign-off failed setup and clocks:

.. code-block:: text

   FAIL  slack   fail setup/func/ss_100C_1v60: -0.45857 ns (at least 0),
         u_post_fetch.u_xbar.g_side[1].u_side.received_data[21]$_DFFE_PP_/Q to
         u_post_fetch.u_xbar.g_side[1].u_side.alert_stage_data[21]$_DFFE_PP_/D;
         19 of 54197 endpoints miss, by 3.934 ns in all
   FAIL  clocks  fail slew/func/tt_025C_1v80: 150.46 ps (at most 150),
         u_post_fetch.u_xbar.g_side[1].u_side.stage_data[104]$_DFFE_PP_/CLK; 15 of 26567 pins over

Cause
-----

The failing paths run from crossbar side 1's received data on the north
edge to its stage registers 1.5 mm east, through a buffer tree that the
routing and closing repairs grew around an antenna load gate in the south.
The flow timed the worst of them at +0.055 ns and sign-off at -0.459 ns.
The data path took 8.10 ns in the flow and 8.57 ns at sign-off, because the
layout tool's extraction read less capacitance on the path's long nets than
sign-off's OpenROAD extraction with the same rules file:

=========== ============== ============== ========
net driver  flow, pF       sign-off, pF   ratio
=========== ============== ============== ========
load_slew2376   0.180      0.197          1.09
wire63959       0.409      0.456          1.12
load_slew63632  0.098      0.111          1.14
load_slew64048  0.222      0.239          1.07
load_slew63633  0.070      0.085          1.21
load_slew2377   0.116      0.135          1.16
=========== ============== ============== ========

Over the whole layout the two extractions agree within 0.2% on nets above
0.2 pF and differ by up to 20% on small nets, in both directions, so no
single scale of the flow's extraction matches sign-off. The extraction's
reach options (``-cc_model 10 -context_depth 5``) changed nothing.

The clock leaf of 16 registers of the same side, a clkbuf_8 over 80 um,
slewed 150.46 ps at tt against 150 ps, 0.239 ns at ss.

Fix: the timing ECO
-------------------

A stage after the closing stage extracts the layout with OpenROAD from its
DEF, as sign-off does (both SPEFs compare equal net by net), and repairs on
that extraction with every cell kept in place; new and grown cells go to
free sites near them and only their nets are routed again.

===== ==================================================== ==========================================
trial change (from)                                        sign-off, slack, electrical and clocks
===== ==================================================== ==========================================
t1    run 038's flow on the mended RTL                     setup -0.459 ns (19 endpoints), clock slew
                                                           150.46 ps at tt; electrical pass
e1    one round; a grown cell without room beside it       setup -0.377 ns (11 endpoints): 8 of the
      takes back its size (t1)                             26 sized-up cells took back their size
e2    e1, a grown cell goes to the nearest free site, and  setup +0.0003 ns, hold +0.084 ns; clocks
      a leaf whose register pins slew over 0.215 ns at ss  and electrical pass
      gets the next larger clock buffer (t1)
e3    e2 and a second round on the extraction of the       setup +0.008 ns, hold +0.084 ns; clocks
      first (t1)                                           and electrical pass
===== ==================================================== ==========================================

In e2 the first round sized up 25 cells and took one down, placed 8 grown
cells on free sites nearby and routed 49 nets again; the clock leaf took a
clkbuf_16. The second round of e3 found 8 endpoints under its 0.05 ns
margin, sized up one cell and routed 2 nets again. The paths closest to the
bar are the arbiter's commands into side 1's bank 0 and side 1's bank data
into the window register, at +0.008 to +0.025 ns, and both pass through
the SRAMs' typical-only views. The flow's own timer also reads -0.084 ns on
the ``rst_n`` pin's path to the east region's reset stage under its
``set_max_delay`` of one period, which the repair could not shorten.

The routed netlist of e3 was proved equal to the RTL. Run 040 is the
sign-off of this flow.
