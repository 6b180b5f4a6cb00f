# clocks
create_clock -name clk -period 9.259 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# the reset synchronizers drive their domains, as outside scan test
set_case_analysis 0 [get_ports scan_mode]
# scan shift is off. The flow sets flow_scan_free to leave the pin free, so that the shift paths are
# timed and get hold repair together with the functional ones; the enable itself is timed in no mode,
# since each mode holds it constant, so the flow gives it no bound either.
if {!([info exists ::flow_scan_free] && $::flow_scan_free)} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}

# neighbors
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# slew
# a fifth of the cells' own 1.5 ns at the slow corner stays in hand, also for the kit update's
# capacitance; at 0.75 ns placement repair added 11,600 slew buffers (0.11 mm2, run 015)
set_max_transition 1.2 [current_design]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival pclk]

# fill link and tile requests
set fill_inputs [get_ports {fill_req_ready fill_rsp_valid fill_rsp_data[*] fill_rsp_last}]
set fill_outputs [get_ports {fill_req_valid fill_req_tile_x[*] fill_req_tile_y[*] fill_req_level[*] fill_rsp_ready}]
set_input_delay {*}$core -max 4.2 $fill_inputs
set_input_delay {*}$core -min 0.1 $fill_inputs
set_output_delay {*}$core -max 3.7 $fill_outputs
set_output_delay {*}$core -min 0.0 $fill_outputs

# pixel stream
set pix_outputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser pix_tdest[*]}]
set_input_delay {*}$core -max 4.6 [get_ports pix_tready]
set_input_delay {*}$core -min 0.1 [get_ports pix_tready]
set_output_delay {*}$core -max 3.7 $pix_outputs
set_output_delay {*}$core -min 0.0 $pix_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$config -max 9.0 $apb_inputs
set_input_delay {*}$config -min 0.1 $apb_inputs
set_output_delay {*}$config -max 9.0 $apb_outputs
set_output_delay {*}$config -min 0.0 $apb_outputs

# scan, a quarter of each clock's period
set core_quarter [expr {0.25 * 9.259}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $core_quarter $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $core_quarter $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$config -max 5.0 [get_ports {scan_in[8]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$config -max 5.0 [get_ports {scan_out[8]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[8]}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $core_quarter $scan_controls
set_input_delay {*}$core -min 0.0 $scan_controls
set_input_delay {*}$config -max 5.0 -add_delay $scan_controls
set_input_delay {*}$config -min 0.0 -add_delay $scan_controls

# resets
# rst_n and presetn are asserted asynchronously, so their paths to the synchronizers get a bound of one
# core period instead of a port budget, and no hold check. Their other loads, the scan bypasses of the
# reset stages, pass them on only in scan test, where the bypass joins the two and nothing is timed.
set_max_delay 9.259 -from [get_ports {rst_n presetn}] -to [get_pins {u_*_reset.*/RESET_B}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between clk and pclk
# register sets and status cross as held data behind a two-stage synchronizer, so data and request
# must settle within one core period. The bound is kept without hold checks, which do not apply.
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from the APB side to the core
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
