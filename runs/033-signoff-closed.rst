033 Sign-off of the closed layout (stopped)
===========================================

``make -k signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
6d804a2 (the closing stage with the clock port's buffer and the repair's
further rounds) with an empty home folder. The machine ran out of memory
while a trial's own sign-off ran beside it, and the kernel stopped this
run's sign-off after its ``sdc`` section; DRC, LVS, routing, power, IR drop,
gate-level simulation, the RTL check and mutants did not report. The run
was then stopped after its scan shift check, and run 034 took its place.

========================== ==============================================================
item                       result
========================== ==============================================================
flow, closing stage        setup -0.125 ns at ss on one endpoint (TNS -0.84 ns), hold
                           +0.040 ns at ff, by the flow's extraction; 0 router
                           violations, 0 antenna nets
sign-off: antenna          pass
sign-off: slack            setup -0.100 ns at ss on one endpoint, the east alert
                           macro's dout1[6] into its bank register; setup at tt and ff,
                           recovery and hold at every corner pass
sign-off: electrical       slew over 1.2 ns on 170 pins at ss (the worst 2.77 ns at two
                           of side 1's bank register multiplexers, on a fill half-beat
                           net that runs 1 mm along the east north band); capacitance
                           over on 32 (a repair buffer 440 fF, an arbiter register
                           275 fF, SRAM outputs up to 59 fF against 27.6); the clock
                           port's net is no longer on the list
sign-off: clocks           clock slew 282 ps at tt on 33 pins, as run 031
sign-off: others reported  design, size, structure, equiv, bench, placement, crossings,
                           parasitics, corners, coverage, grid, exceptions, constrained
                           and sdc pass
floorplan gate             as run 031 (the placement is the same)
routed-layout gate         setup -0.125 ns (listed), the rest passes
scan shift                 chains 1 and 2 fail with the same figures as run 031 (253
                           and 391 wrong bits, chain 1 two cycles early); the other
                           seven pass, and so does the self-test
========================== ==============================================================

The scan shift failure is the same on the layouts before and after the
closing stage, so its cause lies in the placement or the tree, which runs
029 and 031 differ in (the macros' regions, the router's cell LEF, the
tie cells' padding); run 029's layout passed all nine chains. Sign-off's
static hold in the shift mode passes at every corner on both layouts. The
failing flops have not been traced.
