source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/close.tcl
load_stage route 1

# timing closure on the routed database: the last setup, hold and limit misses are repaired on extracted
# parasitics, and only the cells that this adds or changes are placed and their nets routed again; every
# other cell and wire of the routed layout stays
foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
if {[info procs ::hook_routed_repair] eq ""} {
  error "close: the tools' hooks name no repair on a routed database"
}
# the hook ends with the router's check of the whole layout, written to the report that the gate reads
file delete $build_dir/reports/close.drc.rpt
set start_cells [llength [[ord::get_db_block] getInsts]]
hook routed_repair $rc_rules(max) $close_setup_margin $close_hold_margin $close_route_time_limit \
  $build_dir/reports/close.drc.rpt
puts "close: [expr {[llength [[ord::get_db_block] getInsts]] - $start_cells}] cells added by the repair"

check_antennas -report_file $build_dir/reports/close.antenna.rpt
write_verilog $build_dir/close.v
save_stage close

# the repair leaves its own working parasitics in the session; the reports time the layout on a fresh
# extraction, after the layout is written, since extraction drops the router's patches from the database
extract_parasitics -ext_model_file $rc_rules(max) -allow_connection_faults
report_stage close
