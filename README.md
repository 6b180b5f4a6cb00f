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

The design is not signed off. The table gives each target with the figure
that was measured and the run that gave it.

| target | required | measured | run |
|---|---|---|---|
| core clock at ss, 1.60 V, 100 C | 9.259 ns, WNS >= 0 | see runs/ | |
| throughput per lane, any 32 rows | >= 0.6 pixels per cycle | 0.67 | bench `test=workload`, sign-off bench |
| pipeline latency | <= 14 cycles | 12 cycles (assertion in `trg`) | bench, every run |
| outline | 4:1, <= 7 mm2 | 4661 x 1167 um die, 5.44 mm2 | runs/001 |
| starting utilization | 56% | 56.0% | floorplan check |
| standard cells | about 90,000 | 89,995 at first synthesis | runs/001 |

## Using it

The project needs the machine's `signoff` command (the sign-off), the four
team tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator and Python 3.

| command | what it does |
|---|---|
| `make check` | the test command: function sign-off (lock, design, bench, mutants), the flow at full size, the floorplan and scan check, early sign-off on the placed layout, and equivalence of the last netlist with the RTL |
| `make bench` | the testbench's twelve runs in Verilator |
| `make model` | the protocol models (needs Debian's rumur; outside CI) |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off |

Open items stand in [signoff/pending](signoff/pending), each with its figure.

## Documents

The specification, interface, tile cache, register set transfer, protocol
models, integration notes and design review are in doc/. The run records are
in runs/.
