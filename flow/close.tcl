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
# The tree's root stands near the middle of the die, 2.8 mm from the clock port on the west edge, and the
# port drove that wire alone: 468 to 603 fF and 3.5 to 4.6 ns of slew at ss in runs 029 and 031. A clock
# buffer beside the port now drives it; only the new cell is placed and only the port's nets are routed
# again, before the repair
proc buffer_port {port master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {$master eq "NULL" || [llength $loads] == 0} {
    error "close: no $master_name, or the port $port drives nothing"
  }
  set box [$bterm getBBox]
  global_route -start_incremental -allow_congestion
  set inst [odb::dbInst_create $block $master ${port}_port_buffer]
  $inst setLocation [expr {max([$box xMax], [[$block getCoreArea] xMin]) + [dbu 2.0]}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  set driven [odb::dbNet_create $block ${port}_port_buffer_net]
  $driven setSigType CLOCK
  $driven setNonDefaultRule [$net getNonDefaultRule]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $driven
  global_connect
  fence_new_cells
  detailed_placement
  odb::dbWire_destroy [$net getWire]
  global_route -end_incremental -allow_congestion
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $::close_route_time_limit
  lassign [$inst getLocation] x y
  puts [format "close: %s drives its %d loads through %s at (%.1f, %.1f) um" $port [llength $loads] $master_name \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
buffer_port clk $close_port_buffer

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
