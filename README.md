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

The placed layout of run 036 (commit ed3b3c2), with its [placement units by region](doc/images/trg_units.png)
and [global-route congestion](doc/images/trg_congestion.png); the pictures come from `make pictures`
and `flow/unit_map.py` on that build.

**The design is not signed off.** The plan's Revision 3 is implemented: one
compare port a set in the tile directory, shared by the lane lookup and the
walk, with kept results and a slot state table in the lane zone, the lookup
registered at both ends, the register sets as word files with a
word-serial crossing, resets only on registers that need a known state, a
regional stage of the core reset for each region, and scan chains that start
and end at the west edge. The revision's models, bench, coverage and
design review are in place (doc/, runs/024 to runs/028).

The layout routes with no router violation and no antenna net, and a
closing stage repairs the last timing misses on the routed database. Run
036's sign-off (commit ed3b3c2) is SIGNOFF OPEN on two items: setup at ss
misses by 0.039 ns on 4 endpoints of the prefetcher's split stage, and one
clock leaf there slews 159 ps at tt against 150. Everything else passes,
the electrical limits included for the first time, and so do scan shift and
capture through all nine chains, the four-state reset check and equivalence.
Still open besides: the floorplan gate's global-route overflow (6,126 gcell
edges) with its cut and lane-zone limits, the own clock tree check at ss and
tt, and the kit update ECO's sign-off. Every miss stands with its figure and
cause in [signoff/pending](signoff/pending).

| target | required | measured (run 036, commit ed3b3c2, unless named) |
|---|---|---|
| core clock at ss, 1.60 V, 100 C, with OCV | 9.259 ns, setup slack >= 0 | -0.039 ns on 4 endpoints (sign-off; paths through the SRAMs are estimates on typical views), met at tt and ff and in the shift mode; recovery +0.220 ns; the flow's own extraction reads -0.285 ns |
| hold at every corner | >= 0 | +0.044 ns (sign-off) |
| throughput per lane, any 32 rows | >= 0.6 pixels per cycle | 0.663 (sign-off's bench; run 018: 0.657) |
| pipeline latency | <= 14 cycles | 14, checked by assertion in every bench run |
| outline | 4:1, 5,646,000 to 5,647,000 um2 | 4,750.42 x 1,188.64 um, 5,646,539 um2 |
| standard cells | about 90,000 | 95,369 synthesized |
| placed cell area | <= 1.36 mm2 | 1.504 mm2 at sign-off (1.179 synthesized; run 034's area by stage in doc/spec.rst) |
| floorplan gate | no overflow, placed WNS within 0.2 ns, cuts under 85%, regions within 62% and 68% | 6,126 gcell edges; east spine cut 115.6%, north band cuts 103.7% and 109.9%, east south band 94.7%; lane zone 77.0% |
| routing, antennas, LVS | clean | pass (sign-off) |
| DRC | clean | clean (sign-off, macros as black boxes; density not checked) |
| electrical | slew, capacitance and fanout at every corner | pass (sign-off) |
| clock tree | sign-off's clock checks; own check: registers within 3% of the period of their mean, SRAM clock pins within 500 ps | sign-off: port skew passes, clock slew 159 ps at tt on 27 pins (150 asked); own check passes at ff, at tt 17 registers beyond 278 ps and one SRAM pin beyond 500 ps, at ss 1,438 registers and 5 SRAM pins |
| scan | shift and capture through every chain | all nine chains pass shift and capture |
| equivalence | routed netlist against the RTL | proved |
| coverage | 90% lines and branches | 99.6% and 99.1% |
| mutants | 85% and 70% | 28 of 30, 14 of 20 (eight survivors listed in doc/verification.rst) |
| power, IR drop | sign-off | 333.9 mW, static drop 0.68% (12.2 mV); estimates, since the SRAMs have typical views only |
| kit update ECO | no banned cell, area growth <= 3%, hold buffers < 2% | met on run 036's frozen layout: 0 banned cells (457 before), +0.18%, 0.69% (0.60% frozen); die, rows, macros and pins unchanged; its sign-off misses setup (-0.983 ns at ss) and recovery (-0.020 ns) on the updated capacitance, four frozen cells moved, electrical and clocks |

Open: setup on the prefetcher's split stage, clock slew at one leaf, the
clock tree's spread, the floorplan gate's overflow, cut and lane-zone
limits, the ECO's sign-off (setup on the updated capacitance, four frozen
cells, electrical and clocks), and 10 lanes (`make bench-lanes`, 0.338
against 0.6). Release 1.0 is not made.

### Kit update ECO

The table below is run 021's, on Revision 2's frozen layout. On Revision 3's
layout the ECO stopped in legalization in run 029 (fixed in commit f5d55ff);
runs 034 and 036 ran it on their frozen layouts, and run 036's figures are
in the targets table above and in its record.

`make kit-update` writes the updated kit (four cell families banned,
wire capacitance +12% on li1 to met3 and +8% on met4 and met5) to
build/kit_update, and `make kit-update-check` holds it to the installed kit
field by field. `make eco` replaces every banned cell on the frozen routed
database, repairs with allowed cells, legalizes only new and resized cells
and routes incrementally ([doc/eco.rst](doc/eco.rst)).

| ECO target | required | measured (run 021, commit bd7f54e) |
|---|---|---|
| banned cells left | 0 | 0 of 1,585 |
| standard-cell area growth | <= 3% | +0.20% |
| hold buffers | < 2% of cell area | 1.92% (1.97% in the frozen layout) |
| die, core, rows, macros, pins | unchanged | unchanged |
| setup WNS at ss, sign-off | - | -8.236 ns frozen (kit rules), -5.613 ns after the ECO (updated rules) |
| hold at every corner, sign-off | >= 0 | met, worst +0.016 ns at ff |
| sign-off of `trg_eco` | SIGNOFF PASS | SIGNOFF OPEN, 21 checks passed; frozen placement (77 changes), routing (14,883 shorts, three open scan-enable branches), antenna, DRC, LVS, parasitics, clocks, slack and electrical open |

Each delay cell takes the smallest buffer that keeps 0.35 ns of hold slack
through it, new cells take free sites near their places, and nets left open
are routed again. The ECO ran on a frozen layout that does not route, so its
routing figures show what it changes, not a closed layout; its extra routing
rounds left fewer violations than the frozen layout's. Run 021's record has
the timing before and after the update at each corner and mode.

## Using it

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), the four team tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step, OpenROAD, KLayout, Verilator and Python 3.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: function sign-off (lock, design, bench, coverage, mutants), the flow at full size through detailed routing and the closing repair on the routed database, with the floorplan gate and the routed-layout gate, early sign-off on the placed layout, and equivalence of the routed netlist with the RTL |
| `make bench` | the testbench's twelve runs in Verilator |
| `make model` | the protocol models (needs Debian's rumur; outside CI) |
| `make -k signoff` | every stage from a clean checkout to GDS, the whole sign-off, the own checks with their self-tests (floorplan gate, routed-layout gate, scan shift and capture, four-state reset check, clock tree, equivalence), the hand-off views, the kit update ECO with its sign-off and checks; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make kit-update` | the updated kit copy in build/kit_update, with `kit-update-check` |
| `make eco` | the kit update ECO on the frozen routed database |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF per corner, SDC per mode) |

Open items stand in [signoff/pending](signoff/pending): a row with a colon
in its key is a sign-off item, one without is an item of the project's own
checks, which then report it as open.

## Documents

doc/ holds the specification (with the region, cut and area tables), the
interface, the tile cache, the register set transfer, the protocol models,
verification, integration notes for chip integration, the kit update, the
ECO and the design review. runs/ holds the table of runs, a record of each
run that decided something, and runs/signoff.csv, the figures of run 036
(`trg` and `trg_eco`).
