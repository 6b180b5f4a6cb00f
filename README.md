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

The placed layout of run 040 (commit 4f9d2cb), with its [placement units by
region](doc/images/trg_units.png) and [global-route
congestion](doc/images/trg_congestion.png); the pictures come from `make
pictures` and `flow/unit_map.py` on that build.

**The design is not signed off.** The plan's Revision 3 is implemented: one
compare port a set in the tile directory, shared by the lane lookup and the
walk, with kept results and a slot state table in the lane zone, the lookup
registered at both ends, the register sets as word files with a
word-serial crossing, resets only on registers that need a known state, a
regional stage of the core reset for each region, and scan chains that start
and end at the west edge. The revision's models, bench, coverage and
design review are in place (doc/, runs/024 to runs/028). Run 040 is the
layout of this RTL.

The layout routes with no router violation and no antenna net. A closing
stage repairs the last timing misses on the routed database, and a timing
ECO then repairs on sign-off's own extraction of the layout (run 039). Run
040's sign-off (commit 4f9d2cb, a clean checkout with an empty home folder)
is **SIGNOFF PASS for `trg`**, with all 29 sections passing: setup, hold,
recovery and removal at every corner and mode, the electrical limits, the
clock checks, DRC, LVS, routing, antennas, power, IR drop, gate-level
simulation, equivalence and the function checks. Scan shift and capture
pass through all nine chains, and so do the crossings' unit testbench, the
four-state reset check and equivalence of the routed netlist. The design is
still not signed off as a whole. The floorplan gate's global route
overflows and misses its cut, lane-zone and starting-utilization limits,
the own clock tree check has 933 registers outside 278 ps and two SRAM
clock pins outside 500 ps at ss, the throughput bar is missed by rows of 72
to 104 pixels and frames of 1 to 12 rows on the worst legal workload, and
the kit update ECO's sign-off fails. Every miss stands with its figure and
cause in [signoff/pending](signoff/pending).

| target | required | measured (run 040, commit 4f9d2cb, unless named) |
|---|---|---|
| core clock at ss, 1.60 V, 100 C, with OCV | 9.259 ns, setup slack >= 0 | +0.008 ns (sign-off; paths through the SRAMs are estimates on typical views), +1.967 ns at tt, +2.690 ns at ff, met in the shift mode; recovery +0.338 ns; the flow's own extraction reads -0.172 ns after the closing stage |
| hold at every corner | >= 0 | +0.084 ns at ff (sign-off); removal +0.238 ns |
| throughput per lane, any 32 rows | >= 0.6 pixels per cycle | 0.663 on sign-off's workload run (three heads, 1,280 x 40); on the worst legal workload (six heads at a new position every frame, run 041) met from rows of 112 pixels and frames of 16 rows, missed by rows of 72 to 104 pixels (least 0.524) and frames of 1 to 12 rows (0.073 at one row) |
| pipeline latency | <= 14 cycles | 14, checked by assertion in every bench run |
| resets | minimum length, alone and together, in each cycle of a transfer | every cycle of a set transfer swept by `make bench-sweeps` (run 041); each reset placed every 100 ps across each channel's take window by `make crossing-hold` |
| outline | 4:1, 5,646,000 to 5,647,000 um2 | 4,750.42 x 1,188.64 um, 5,646,539 um2 |
| standard cells | about 90,000 | 95,948 synthesized |
| placed cell area | <= 1.36 mm2 | 1.524 mm2 at sign-off (1.179 synthesized; run 034's area by stage in doc/spec.rst) |
| starting utilization | <= 56% | 61.2% |
| floorplan gate | no overflow, placed WNS within 0.2 ns, cuts under 85%, regions within 62% and 68% | 11,949 gcell edges; east spine cut 117.4%, north band cuts 98.6% and 118.1%; lane zone 76.9% |
| routing, antennas, LVS | clean | pass (sign-off) |
| DRC | clean | clean (sign-off, macros as black boxes) |
| electrical | slew, capacitance and fanout at every corner | pass (sign-off) |
| clock tree | sign-off's clock checks; own check: registers within 3% of the period of their mean, SRAM clock pins within 500 ps | sign-off passes: clock slew 125 ps at tt, port skew 0.248 ns; own check passes at tt and ff; at ss 933 registers beyond 278 ps (farthest -414 ps) and 2 SRAM clock pins beyond 500 ps (farthest -920 ps) |
| scan | shift and capture through every chain | all nine chains pass shift and capture |
| equivalence | routed netlist against the RTL | proved |
| coverage | 90% lines and branches | 99.6% and 99.1% |
| mutants | 85% and 70% | 28 of 30, 14 of 20 (eight survivors listed in doc/verification.rst) |
| power, IR drop | sign-off | 340.9 mW, static drop 0.70% (12.7 mV); estimates, since the SRAMs have typical views only |
| kit update ECO | no banned cell, area growth <= 3%, hold buffers < 2%, `trg_eco` SIGNOFF PASS | met on run 040's frozen layout: 0 banned cells (641 before), +0.07%, 0.86% (0.85% frozen); die, rows, macros and pins unchanged, no frozen cell moved; `trg_eco` is not signed off (SIGNOFF OPEN, 28 passed): setup -0.834 ns at ss on the lookup's kept results through split gates, and 14 slew pins up to 1.283 ns on the crossbar's long nets, on the updated capacitance |

Open: the floorplan gate's overflow, cut, lane-zone and starting-utilization
limits, the own clock tree check at ss, the flow's own setup figure (-0.172
ns after the closing stage, where sign-off reads +0.008 ns after the timing
ECO), the throughput bar on narrow rows and short frames at new positions
(`make bench-throughput`), the ECO's sign-off, and 10 lanes (`make
bench-lanes`, 0.338 against 0.6). `trg` passes the release bars (`signoff
run signoff/trg.toml --release` on run 040's build, 30 sections), but
release 1.0 is not made while `trg_eco` fails.

### Kit update ECO

The table below is run 021's, on Revision 2's frozen layout. On Revision 3's
layout the ECO stopped in legalization in run 029 (fixed in commit f5d55ff);
runs 034, 036, 038 and 040 ran it on their frozen layouts, and run 040's figures
are in the targets table above and in its record.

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
| `make check` | the test command that CI runs: function sign-off (lock, design, bench, coverage, mutants), the crossings' unit testbench with its failing copies, the flow at full size through detailed routing, the closing repair and the timing ECO on the routed database, with the floorplan gate and the routed-layout gate, early sign-off on the placed layout, and equivalence of the routed netlist with the RTL |
| `make bench` | the testbench's twelve runs in Verilator |
| `make crossing-hold` | the crossings' unit testbench: each reset at its minimum length placed every 100 ps across each channel's take window, on the RTL and on three copies that must fail |
| `make bench-sweeps` | the reset, APB and resend sweeps with every cycle of a transfer swept (outside CI, about a minute) |
| `make bench-throughput` | the throughput bar on the worst legal workload, by row width and frame height (outside CI) |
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
run that decided something, and runs/signoff.csv, the figures of run 040
(`trg` and `trg_eco`).
