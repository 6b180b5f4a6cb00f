028 Integration run of the revision
===================================

The last commit of the session's Revision 3 work (53bc0cd) was cloned
clean and run through ``.ci/run`` with an empty home folder, as the
continuous integration does: the function checks, the flow at full size
through detailed routing with the floorplan gate and the routed-layout
gate, early sign-off on the placed layout, and equivalence of the routed
netlist with the RTL. It passed (exit 0) in 17 minutes. Its layout is run
027's trial c, since the flow and the RTL are the same.

=============================== ===============================================
item                            result
=============================== ===============================================
design, bench, coverage         pass; 12 runs, lines 99.6%, branches 99.1%
mutants                         pass; 28 of 30, 14 of 20
global route                    10,821 overflowing gcell edges: 4,179 west,
                                509 lane zone, 6,133 east
placed density                  65.0%; lane zone 77.1% against 62%
cuts                            east spine 117%, west north band 113%, east
                                north band 135% (85% asked)
WNS at global route             -0.781 ns, TNS -26.7 ns, hold +0.131 ns
WNS after the clock tree        +0.337 ns, hold +0.043 ns
routed                          0 router violations, 0 antenna nets, 0
                                unrouted nets
routed timing                   setup -5.176 ns (TNS -17.5 ns), hold +0.020 ns
early sign-off                  sdc, constrained, exceptions, placement pass
equivalence                     routed netlist equivalent to the synthesized
                                netlist and the RTL
cell area                       1.179 mm2 synthesized, 1.470 placed, 1.545
                                routed
=============================== ===============================================

The floorplan gate's misses and the routed setup miss stand in
``signoff/pending``. The commit before it (3c2805a) stopped at the
floorplan gate, whose west north band cut had no row in the pending list;
the row was added with its cause and the run repeated.

Not run: ``make signoff``, and with it the sign-off, the project's own
checks of the routed layout and the kit update ECO.
