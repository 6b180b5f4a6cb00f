# Lubec-TRG

`trg` is the terrain raster generator of a TAWS display processor. It renders
the heading-up terrain layer for up to six display heads: a row mapper
rotates each screen row into terrain-grid coordinates, eight lanes each
interpolate four elevation posts a cycle, band the height against own
altitude, dither and mask it, and a packer sends eight 8-bit color codes a
beat on an AXI4-Stream port. Posts come from a prefetching tile cache of 128
slots in twelve SRAM macros, filled over a 64-bit link from the terrain
database fetch unit. The block is built in sky130 (sky130_fd_sc_hd and
sky130_sram_macros) for 108 MHz on a 4:1 outline.

![layout](doc/images/trg_layout.png)

**The design is not signed off.** The whole sign-off ran once from a clean
checkout (runs/010) and gave SIGNOFF FAIL. The layout does not route: global
routing overflows in the spine beside the lane zone, and the router leaves
about 123,000 violations. Routing, DRC, LVS, antennas, slew and 29 setup
endpoints fail with it, and every miss stands with its figure in
[signoff/pending](signoff/pending). The RTL is frozen at commit 4c6d972, and
the figures below come from commit 04b6daa.

| target | required | measured | run |
|---|---|---|---|
| core clock at ss, 1.60 V, 100 C, with OCV | 9.259 ns, setup slack >= 0 | -0.559 ns on 29 endpoints (sign-off, extracted); +0.754 ns placed | runs/010, runs/009 |
| hold at ff (and every corner) | >= 0 | +0.006 ns (sign-off, extracted) | runs/010 |
| scan shift at 25 MHz | setup and hold >= 0 | +7.093 ns setup, hold met | runs/010 |
| static IR drop per rail | <= 3% | 0.95% vccd1, 0.98% vssd1 | runs/010 |
| throughput per lane, any 32 rows | >= 0.6 pixels per cycle | 0.666 | sign-off bench, `test=workload` |
| pipeline latency | <= 14 cycles | 12 cycles, checked by assertion | every bench run |
| outline | 4:1, <= 7 mm2 | 4,750.42 x 1,188.64 um, 5.647 mm2 | runs/009 |
| starting utilization | 56% | 56.0% (62.2% placed) | floorplan check, runs/009 |
| standard cells | about 90,000 | 89,995 at first synthesis, 102,848 frozen | runs/001, runs/009 |
| floorplan gate | no overflow, met3 < 75% at the cuts | 104,808 gcell edges, 166% and 113% | runs/009 |
| routing, DRC, LVS, antennas | clean | 123,175 router violations, 1,029 shorts, 853 antenna nets | runs/009, runs/010 |
| coverage | 90% lines and branches | 99.9% and 99.6% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 24 of 30, 14 of 20 | runs/010 |

Closed: the full-size RTL with every unit and all twelve macros, the bench
with its throughput figure, coverage, the protocol models, the constraints
of both modes, early sign-off of the placed layout, gate-level simulation,
equivalence in sign-off, sign-off's clock checks, power and IR drop, scan
shift and capture, the designed floorplan and the flow through GDS. Open: routing and what follows from it
(DRC, LVS, antennas, slew, 29 setup endpoints), the floorplan gate, the
mutant bar (two short), 51 registers off the clock tree's mean by more
than 3% at the slow corner, and the team's equivalence tool, which ends
without an answer on the full design.

## Using it

The project needs the machine's `signoff` command (the sign-off), the four
team tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator and Python 3.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: function sign-off (lock, design, bench, coverage, mutants), the flow at full size through detailed routing with the floorplan gate and the routed-layout gate, early sign-off on the placed layout, and equivalence of the routed netlist with the RTL |
| `make bench` | the testbench's twelve runs in Verilator |
| `make model` | the protocol models (needs Debian's rumur; outside CI) |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off, then the own checks: floorplan gate, routed-layout gate, scan shift, scan capture, four-state reset check, clock tree |

Open items stand in [signoff/pending](signoff/pending): a row with a colon
in its key is a sign-off item, one without is an item of the project's own
checks, which then report it as open.

## Documents

doc/ holds the specification, the interface, the tile cache, the register
set transfer, the protocol models, verification, integration notes and the
design review. runs/ holds the table of runs and a record of each run that
decided something.
