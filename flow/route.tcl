source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/route.tcl
load_stage cts 1

foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# repair on global routes, then route again on the legal placement
global_route
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold
detailed_placement
global_route
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $build_dir/reports/route.drc.rpt
check_antennas -report_file $build_dir/reports/route.antenna.rpt

report_stage route
save_stage route
