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
# The port buffer's wire to the root is cut into stretches of at most the given reach, each driven by a
# repeater of the same cell: in one stretch the root's input slewed 1.26 ns at ss (run 035, trial t4).
proc buffer_port {port master_name reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {$master eq "NULL" || [llength $loads] == 0} {
    error "close: no $master_name, or the port $port drives nothing"
  }
  set box [$bterm getBBox]
  set start_x [expr {max([$box xMax], [[$block getCoreArea] xMin]) + [dbu 2.0]}]
  set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set end_x 0
  set end_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] -> x y
    set end_x [expr {$end_x + $x / [llength $loads]}]
    set end_y [expr {$end_y + $y / [llength $loads]}]
  }
  set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set stages [expr {max(1, int(ceil($distance / double([dbu $reach]))))}]

  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbWire_destroy [$net getWire]
  set input $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name [expr {$stage == 0 ? "${port}_port_buffer" : "${port}_port_repeater_$stage"}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($start_x + ($end_x - $start_x) * $stage / $stages)}] \
      [expr {round($start_y + ($end_y - $start_y) * $stage / $stages)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $output setNonDefaultRule [$net getNonDefaultRule]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set input $output
  }
  foreach iterm $loads {
    $iterm connect $input
  }
  puts [format "close: %s drives its %d loads %.0f um away through %d %s" $port [llength $loads] \
    [expr {$distance / double([dbu 1.0])}] $stages $master_name]
}

# Each SRAM clock pin joined the register leaf nearest it when the tree was built, and a pin far from
# that leaf's buffer loaded the leaf with its wire: 276 ps of clock slew at tt on the 15 registers of one
# leaf whose buffer also reached the west alert macro 650 um away (run 034). Such a pin gets a buffer of its
# own, fed by the leaf's buffer beside it, so that the leaf's registers see a short net.
proc buffer_far_clock_pins {reach master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![regexp {^clk[01]$} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      lassign [$iterm getAvgXY] -> pin_x pin_y
      lassign [$driver getAvgXY] -> driver_x driver_y
      set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
      if {$distance <= [dbu $reach]} {
        continue
      }
      set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_[[$iterm getMTerm] getName]
      set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
      $buffer setLocation {*}[[$driver getInst] getLocation]
      $buffer setPlacementStatus PLACED
      set own [odb::dbNet_create $block ${name}_clock]
      $own setSigType CLOCK
      $own setNonDefaultRule [$net getNonDefaultRule]
      $iterm disconnect
      $iterm connect $own
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $own
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts [format "close: %s/%s on a buffer of its own beside %s, %.0f um away" [$inst getName] \
        [[$iterm getMTerm] getName] [[$driver getInst] getName] [expr {$distance / double([dbu 1.0])}]]
    }
  }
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
buffer_port clk $close_port_buffer $close_port_reach
buffer_far_clock_pins $close_clock_pin_reach $close_clock_pin_buffer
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
  $build_dir/reports/close.drc.rpt $close_limit_margin
puts "close: [expr {[llength [[ord::get_db_block] getInsts]] - $start_cells}] cells added by the repair"

check_antennas -report_file $build_dir/reports/close.antenna.rpt
write_verilog $build_dir/close.v
save_stage close

# the repair leaves its own working parasitics in the session; the reports time the layout on a fresh
# extraction of each corner, after the layout is written, since extraction drops the router's patches from
# the database. The timer takes an extraction only as a SPEF read back.
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rc_rules($rules) -allow_connection_faults
  write_spef $build_dir/reports/close.$corner.spef
  read_spef -corner $corner $build_dir/reports/close.$corner.spef
}
report_stage close
