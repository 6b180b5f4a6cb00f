# outline
# die width and height fixed at RTL freeze from the frozen netlist at this utilization (empty: derive it),
# by the specification's definition (cells and taps over core less macros and keep-outs)
set utilization 0.56
set aspect_ratio 4.0
set frozen_outline {4750.42 1188.64}

# space between core and die, um; the row end macros stand on the core edge, and their edge pins are
# reached through this margin
set die_margin_x 15.0
set die_margin_y 5.0

# macro keep-outs and channels, um
set halo 10.0
set channel 60.0
set band 40.0
# SRAM top edges sit this far above a multiple of the grid, where their pins routed clean
set sram_grid 6.9
set sram_grid_offset 0.8
# soft blockages reach this far into each channel from the spine and from the band
set mouth_depth 40.0

# macro rows, west to east; lane_zone splits each row
# each slot is {kind index}: bank 0 to 7 (0 to 3 even rows, 4 to 7 odd rows), alert 0 and 1, fifo 0 and 1
set north_row {{bank 0} {bank 1} {alert 0} lane_zone {alert 1} {bank 4} {bank 5}}
set south_row {{bank 2} {bank 3} {fifo 0} lane_zone {fifo 1} {bank 6} {bank 7}}
set north_orient {bank MX alert MX}
set south_orient {bank R0 fifo MX}

# instance of each slot, a regular expression on the flattened RTL names (brackets without escapes);
# each side of the crossbar holds one row parity: four banks by pair class and one alert macro
set slot_instance {
  {bank 0}  {g_side\[0\]\.u_side\.g_bank\[0\]\.}
  {bank 1}  {g_side\[0\]\.u_side\.g_bank\[1\]\.}
  {bank 2}  {g_side\[0\]\.u_side\.g_bank\[2\]\.}
  {bank 3}  {g_side\[0\]\.u_side\.g_bank\[3\]\.}
  {bank 4}  {g_side\[1\]\.u_side\.g_bank\[0\]\.}
  {bank 5}  {g_side\[1\]\.u_side\.g_bank\[1\]\.}
  {bank 6}  {g_side\[1\]\.u_side\.g_bank\[2\]\.}
  {bank 7}  {g_side\[1\]\.u_side\.g_bank\[3\]\.}
  {alert 0} {g_side\[0\]\.u_side\.u_alert\.}
  {alert 1} {g_side\[1\]\.u_side\.u_alert\.}
  {fifo 0}  {u_fifo_low\.}
  {fifo 1}  {u_fifo_high\.}
}

# pins: fill_ over the lane zone on the north edge, pix_ under it on the south edge, the rest on the
# west edge within the spine
set north_pins {fill_*}
set south_pins {pix_*}
set west_pins {apb_* scan_* clk pclk rst_n presetn}
set pin_layer_vertical met2
set pin_layer_horizontal met3

# taps: no cell farther than 15 um from one
set tap_distance 14.0
