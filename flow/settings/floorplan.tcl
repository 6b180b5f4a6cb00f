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
# space between the core edge and each kind of macro, um. The port-0 pins of a bank lie along its outer
# edge, so each bank's data, address and write nets run along its band from the channel: at 15 um the
# west bands overflowed on them, and at 40 um the spine lost the height that the east needs; 25 um
# clears the west bands. The FIFO macros keep 40 um for the output queue under them
set band {bank 25.0 alert 25.0 fifo 40.0}
# SRAM top edges sit this far above a multiple of the grid, where their pins routed clean
set sram_grid 6.9
set sram_grid_offset 0.8
# soft blockages reach this far into each channel from the spine and from the band
set mouth_depth 40.0

# rows kept free of global placement in front of each SRAM edge's output pins, and how far beyond the
# outermost pin the room reaches, um
set output_room_rows 2
set output_room_margin 20.0

# macro rows, west to east; lane_zone splits each row
# each slot is {kind index}: bank 0 to 7 (0 to 3 even rows, 4 to 7 odd rows), alert 0 and 1, fifo 0 and 1
# the alert macros stand at the row ends, so that a bank stands over each FIFO macro beside the lane zone
# and the spine there is 30 um taller
set north_row {{alert 0} {bank 0} {bank 1} lane_zone {bank 4} {bank 5} {alert 1}}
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

# pins: fill_ over the lane zone on the north edge, each half of pix_tdata under the FIFO macro that holds
# it and the other pix_ pins under the lane zone on the south edge, the rest on the west edge within the spine
set north_pins {fill_*}
set south_pins {pix_tvalid pix_tready pix_tlast pix_tuser pix_tdest*}
set fifo_pins {{fifo 0} {pix_tdata[0] pix_tdata[31]} {fifo 1} {pix_tdata[32] pix_tdata[63]}}
set west_pins {apb_* scan_* clk pclk rst_n presetn}
set pin_layer_vertical met2
set pin_layer_horizontal met3

# taps: no cell farther than 15 um from one
set tap_distance 14.0

# placement regions: every unit in an exclusive region on one side of each lane-zone boundary; the bands
# under the FIFO macros stay free for the output queue that drives the pix_tdata pins there
set unit_table $flow_dir/settings/units.txt
# macros that join a named region rather than the one that holds their centre: each FIFO macro's read
# port faces the output queue's region in the band under it
set macro_region {fifo pix}
# width of the open strip along each lane-zone boundary, um
set margin_strip 10.0
