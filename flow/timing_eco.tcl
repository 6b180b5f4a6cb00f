source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/close.tcl
source $flow_dir/settings/timing_eco.tcl
source $flow_dir/eco_common.tcl

# The layout of the stage before is timed on sign-off's extraction of it (timing_eco_rc.tcl), and the
# last misses are repaired there. The closing stage's repair reads the layout tool's extraction, which on the long wires
# of run 039's failing paths read up to 21% less capacitance: they met by +0.06 ns in the flow and missed
# by 0.46 ns at sign-off.
set from $::env(TIMING_ECO_FROM)
set to $::env(TIMING_ECO_TO)
load_stage $from 1
set_dont_use [concat $dont_use [lindex $close_cell_swap 0]]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/rc/$from.$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

record_start_cells
foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental -allow_congestion
record_sites

# A leaf whose register clock pins slew over the limit at ss gets the next larger clock buffer. Sign-off
# holds clock pins to 150 ps at tt, which one leaf of 16 registers missed by 0.5 ps in run 039, and that
# leaf's pins read 0.239 ns here.
proc widen_slow_leaves {limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set leaves [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string is double -strict $slew] || $slew <= $limit || [string match *dlclkp* $cell]} {
      continue
    }
    dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
  foreach name [dict keys $leaves] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(sky130_fd_sc_hd__clkbuf_)(\d+)$} $master -> stem drive]} {
        puts "timing eco: leaf $name is driven by $master, left as it is"
        continue
      }
      set larger [$db findMaster $stem[expr {$drive * 2}]]
      if {$larger eq "NULL"} {
        puts "timing eco: leaf $name is driven by the largest $stem, left as it is"
        continue
      }
      $inst swapMaster $larger
      puts "timing eco: leaf $name driven by [$larger getName] in place of $master"
    }
  }
}
widen_slow_leaves $timing_eco_clock_slew

# the tree and the unchanged cells keep their places
set keep_places [hook eco_repair_options]
repair_timing -setup -setup_margin $timing_eco_setup_margin -skip_last_gasp {*}$keep_places
repair_timing -hold -hold_margin $timing_eco_hold_margin {*}$keep_places
# new wires estimated
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# a grown cell with no free site beside it is placed on the nearest free one
lock_start_cells never
place_changed_cells $timing_eco_site_rows $timing_eco_site_reach $timing_eco_far_rows $timing_eco_far_reach
route_changed_nets $build_dir/reports/$to $close_route_time_limit $antenna_margin \
  $timing_eco_antenna_rounds $timing_eco_open_rounds
global_connect
check_placement

write_verilog $build_dir/$to.v
save_stage $to

# reports on the layout tool's extraction of each corner, read back as in the closing stage
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rc_rules($rules) -allow_connection_faults
  write_spef $build_dir/reports/$to.$corner.spef
  read_spef -corner $corner $build_dir/reports/$to.$corner.spef
}
report_stage $to
