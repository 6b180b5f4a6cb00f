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

# pins that the read-back extraction finds within the margin of their slew or load limit at ss, from the
# worst rows of each kind; on long wires sign-off's extraction read slews 6 to 14% above this one's, and
# three pins over the limit that this one read under (trial k3)
proc limit_violators {report margins rows} {
  extract_parasitics -ext_model_file $::rc_rules(max) -allow_connection_faults
  write_spef $::build_dir/reports/close.limits.spef
  read_spef -corner slow $::build_dir/reports/close.limits.spef
  report_check_types -max_slew -max_capacitance -max_count $rows -digits 4 -corner slow > $report
  set pins {}
  set kind ""
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^max (slew|capacitance)$} $line -> next]} {
      set kind $next
      set count 0
    } elseif {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
      incr count
      set margin [dict get $margins $kind]
      if {$value > $limit * (1.0 - $margin / 100.0)} {
        lappend pins $pin
      }
      if {$count == $rows && $slack < $limit * $margin / 100.0} {
        error "close: the $rows worst $kind rows of $report end within the margin; more rows are needed"
      }
    } elseif {![regexp {^(|Pin\s+Limit\s+(Slew|Cap)\s+Slack|-+|\[(INFO|WARNING) [A-Z]+-[0-9]+\] .*)$} $line]} {
      error "close: unparsed line in $report: $line"
    }
  }
  close $handle
  return [lsort -unique $pins]
}

# The repair's rounds ended with pins over a limit where a round that mended them lost setup elsewhere
# and was taken back: SRAM outputs whose first buffer stood 225 um away round the macro, a hold buffer of
# the smallest size on 370 um of wire (trial k1), and long wires to one or two far loads (trial k3). An
# SRAM output gets a buffer in front of the pin, beyond the keep-out, which drives all its loads. Elsewhere
# the far loads that are near or over the limit get a repeater halfway from the driver, which drives them
# alone, as does the one load of a driver that is near or over. Nets with more such loads are left to the
# repair's own trees: one buffer on mux selects of many loads took their slew to 2 ns (trial k5).
proc mendable_nets {pins most_loads} {
  set marked [dict create]
  foreach pin $pins {
    set net [get_nets -of_objects [get_pins $pin]]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "SIGNAL" && [$db_net getFirstOutput] ne "NULL" && [llength [$db_net getBTerms]] == 0} {
      dict lappend marked [get_full_name $net] $pin
    }
  }
  set nets [dict create]
  dict for {name marked_pins} $marked {
    set net [get_nets $name]
    set driver [get_full_name [get_pins -of_objects $net -filter "direction==output"]]
    set all_loads [lmap pin [get_pins -of_objects $net -filter "direction==input"] {get_full_name $pin}]
    set diodes [lsearch -all -inline -glob $all_loads */DIODE]
    set all_loads [lsearch -all -inline -not -glob $all_loads */DIODE]
    set loads [lsearch -all -inline -not -glob [lsearch -all -inline -not -exact $marked_pins $driver] */DIODE]
    set driver_master [[[[sta::sta_to_db_net $net] getFirstOutput] getInst] getMaster]
    if {[$driver_master isBlock]} {
      dict set nets $name [list front {}]
    } elseif {[llength $loads] == 0 && [llength $all_loads] == 1} {
      dict set nets $name [list half [concat $all_loads [nearer_diodes $diodes $all_loads $driver]]]
    } elseif {[llength $loads] > 0 && [llength $loads] <= $most_loads} {
      dict set nets $name [list half [concat $loads [nearer_diodes $diodes $loads $driver]]]
    }
  }
  return $nets
}

# antenna diodes that stand nearer the given loads than the driver, which go with the loads, since the
# wire to them would stay behind on the driver otherwise (trial k8)
proc nearer_diodes {diodes loads driver} {
  lassign [pins_center $loads] load_x load_y
  lassign [pins_center [list $driver]] driver_x driver_y
  set nearer {}
  foreach diode $diodes {
    lassign [pins_center [list $diode]] x y
    if {abs($x - $load_x) + abs($y - $load_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
      lappend nearer $diode
    }
  }
  return $nearer
}

proc pins_center {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] -> pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins])}]
    set y [expr {$y + $pin_y / double([llength $pins])}]
  }
  return [list $x $y]
}

proc mend_limits {nets offset buffer_name repeater_name} {
  set block [ord::get_db_block]
  dict for {name entry} $nets {
    lassign $entry kind loads
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    lassign [$driver getAvgXY] -> x y
    if {$kind eq "half"} {
      lassign [pins_center [lsearch -all -inline -not -glob $loads */DIODE]] load_x load_y
      set x [expr {($x + $load_x) / 2}]
      set y [expr {($y + $load_y) / 2}]
    } else {
      set box [$inst getBBox]
      set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set side [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]]
      set step [dbu $offset]
      set x [lindex [list [expr {[$box xMin] - $step}] [expr {[$box xMax] + $step}] $x $x] $side]
      set y [lindex [list $y $y [expr {[$box yMin] - $step}] [expr {[$box yMax] + $step}]] $side]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set location [list [expr {$x / double([dbu 1.0])}] [expr {$y / double([dbu 1.0])}]]
    if {$kind eq "half"} {
      set added [insert_buffer -load_pins [get_pins $loads] -buffer_cell [lindex [get_lib_cells */$repeater_name] 0] \
        -location $location -buffer_name limit_mend -net_name limit_mend_net]
    } else {
      set added [insert_buffer -net [get_nets $name] -buffer_cell [lindex [get_lib_cells */$buffer_name] 0] \
        -location $location -buffer_name limit_mend -net_name limit_mend_net]
    }
  }
  puts "close: [dict size $nets] nets near or over a limit get one more buffer"
}

set violators [limit_violators $build_dir/reports/close.limits.rpt $close_mend_margins $close_mend_rows]
puts "close: [llength $violators] pins near or over a limit after the repair"
for {set pass 1} {$pass <= $close_mend_passes} {incr pass} {
  set mend [mendable_nets $violators $close_mend_loads]
  if {[dict size $mend] == 0} {
    break
  }
  global_route -start_incremental -allow_congestion
  mend_limits $mend $close_mend_offset $close_mend_buffer $close_mend_repeater
  fence_new_cells
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $close_route_time_limit \
    -output_drc $build_dir/reports/close.drc.rpt
  set violators [limit_violators $build_dir/reports/close.limits_$pass.rpt $close_mend_margins $close_mend_rows]
  puts "close: [llength $violators] pins near or over a limit after mend pass $pass"
}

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
