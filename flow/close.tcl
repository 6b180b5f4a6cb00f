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
# Two edits before the repair, placed and routed in one incremental session that routes only their nets.
# The tree's root stands near the middle of the die, 2.8 mm from the clock port on the west edge, and the
# port drove that wire alone: 468 to 603 fF and 3.5 to 4.6 ns of slew at ss in runs 029 and 031. A clock
# buffer beside the port now drives it.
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
  odb::dbWire_destroy [$net getWire]
  puts "close: $port drives its [llength $loads] loads through $master_name beside the port"
}

# The kit's and2_0 has a taller nitride poly cut than its neighbours, and where they abut it broke npc.2
# (13 markers in runs 029 and 031, each at an and2_0). Each becomes the and2_1 of the same footprint, whose
# cut matches most cells', and the repair may use no new one.
proc swap_cells {from to} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set to_master [$db findMaster $to]
  if {$to_master eq "NULL" || [[$db findMaster $from] getWidth] != [$to_master getWidth]} {
    error "close: $to cannot stand in the place of $from"
  }
  set nets [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $from} {
      continue
    }
    $inst swapMaster $to_master
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
    incr count
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_dont_use [get_lib_cells */$from]
  puts "close: $count $from made $to, [dict size $nets] nets to route again"
}

global_route -start_incremental -allow_congestion
buffer_port clk $close_port_buffer
swap_cells {*}$close_cell_swap
global_connect
fence_new_cells
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $close_route_time_limit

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
