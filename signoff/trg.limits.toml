# TRG block: the specification's sign-off limits
kind = "block"
kit = "sky130hd"
# ceiling: twice the planned 90,000 standard-cell instances
cells = 180000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# core clock, 108 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.28]

# APB clock, 50 MHz
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.28]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

# neighbor blocks drive and load every port alike
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# pixel stream
[[timing.port]]
name = ["pix_tready"]
modes = ["func"]
input_ns = [0.1, 4.6]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
output_ns = [0.0, 3.7]

# fill link and tile requests
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.1, 4.2]
output_ns = [0.0, 3.7]

# configuration
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.1, 9.0]
output_ns = [0.0, 9.0]

# scan ports in every mode, a quarter of the period
[[timing.port]]
name = ["scan_*"]
input_pct = [0.25, 25.0]
output_pct = [0.0, 25.0]

# functional ports while shifting, a quarter of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 9.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# throughput: least pixels per cycle per lane over any 32 rows of the workload
[[goal]]
figure = "bench_lane_pixels_per_cycle"
min = 0.6

# outline fixed at RTL freeze: 4,750.42 by 1,188.64 um from 56% starting utilization
[[goal]]
figure = "die_area_um2"
min = 5646000
max = 5647000
