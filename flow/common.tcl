set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
source $flow_dir/settings/kit.tcl

set_thread_count 8

# tool hooks, named by the make include of the tools
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
proc hook {name args} {
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name {*}$args
  }
}

# libraries and layouts of the cells, the cells' layouts and the SRAMs from their run-time copies
proc read_views {} {
  global tech_lef cell_lef cell_libs sram_masters build_dir
  read_lef $tech_lef
  read_lef $build_dir/kit/[file tail $cell_lef]
  foreach master $sram_masters {
    read_lef $build_dir/kit/$master.lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $cell_libs($corner)
    foreach master $sram_masters {
      read_liberty -corner $corner $build_dir/kit/${master}_TT_1p8V_25C.lib
    }
  }
}

# functional constraints with scan left free, and wires by layer
proc read_constraints {} {
  global flow_dir
  set ::flow_scan_free 1
  read_sdc [file join [file dirname $flow_dir] constraints func.sdc]
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set_routing_layers -signal met1-met4 -clock met3-met4
}

# behind the tree the port budgets count from the registers' mean clock arrival
proc load_stage {stage {tree_built 0}} {
  global build_dir tie_cell
  set ::clock_tree_built $tree_built
  read_views
  read_db $build_dir/$stage.odb
  read_constraints
  # a site of room each side of every tie cell at each legalization: beside some cells its implant
  # broke the rule npc.2 (13 markers in run 029's sign-off)
  set_placement_padding -masters [list $tie_cell] -left 1 -right 1
  # the constraints set ideal clocks, and a database read back keeps no clock propagation
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc report_stage {stage} {
  global build_dir
  set reports $build_dir/reports
  file mkdir $reports
  report_design_area > $reports/$stage.area.txt
  report_worst_slack -max -digits 3 > $reports/$stage.timing.txt
  report_tns -digits 3 >> $reports/$stage.timing.txt
  report_worst_slack -min -digits 3 >> $reports/$stage.timing.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/$stage.setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/$stage.hold.txt
  hook report $stage
}

# cells that repair, ties and the tree add join the region that they were put in, or the nearest, so
# that legalizing keeps them there and every unit stays on its side of the lane-zone boundaries
proc fence_new_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$boxes eq {}} {
    puts "fences: no regions, new cells stay where they are"
    return
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIXED FIRM LOCKED NONE}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance inf
    foreach entry $boxes {
      lassign $entry group x1 y1 x2 y2
      set dx [expr {$x < $x1 ? $x1 - $x : ($x >= $x2 ? $x - $x2 + 1 : 0)}]
      set dy [expr {$y < $y1 ? $y1 - $y : ($y >= $y2 ? $y - $y2 + 1 : 0)}]
      if {$dx + $dy < $distance} {
        set distance [expr {$dx + $dy}]
        set nearest $group
      }
    }
    $nearest addInst $inst
    incr joined
  }
  puts "fences: $joined new cells joined their regions"
  set dbu [$block getDbUnitsPerMicron]
  foreach group [$block getGroups] {
    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    puts [format "fences: region %-6s %6d cells, %.0f um2" [$group getName] [llength [$group getInsts]] [expr {$area / $dbu / $dbu}]]
  }
  set loose 0
  set loose_area 0.0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
      incr loose
      set master [$inst getMaster]
      set loose_area [expr {$loose_area + [$master getWidth] * [$master getHeight]}]
    }
  }
  puts [format "fences: %d cells in no region, %.0f um2" $loose [expr {$loose_area / $dbu / $dbu}]]
}
