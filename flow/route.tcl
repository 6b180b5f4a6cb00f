source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/cts.tcl
load_stage cts 1

foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# repair on global routes, then route again on the legal placement; a route that overflows goes on to
# detailed routing, whose violations then show where
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
fence_new_cells
detailed_placement
global_route -allow_congestion
repair_antennas -ratio_margin $antenna_margin

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $route_time_limit \
  -output_drc $build_dir/reports/route.drc.rpt

# antenna repair on the routed wires, and routing again where it changed them; the violation count is
# set only by a check, so each round checks first
for {set round 0} {$round < $antenna_rounds} {incr round} {
  check_antennas
  if {[ant::antenna_violation_count] == 0} {
    break
  }
  repair_antennas -ratio_margin $antenna_margin
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $route_time_limit \
  -output_drc $build_dir/reports/route.drc.rpt
}
check_antennas -report_file $build_dir/reports/route.antenna.rpt
write_verilog $build_dir/route.v

report_stage route
save_stage route
