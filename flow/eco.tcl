source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/final.tcl
source $flow_dir/settings/eco.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# the frozen layout under the updated kit
load_stage $eco_start 1
set_propagated_clock [all_clocks]
source $kit_update_layer_rc
source $kit_update_dont_use
if {[llength $banned_cells] == 0} {
  error "eco: no banned cells in $kit_update_dont_use"
}
set_dont_use [concat $dont_use $banned_cells]
foreach {corner rules} $eco_corner_rules {
  read_spef -corner $corner $build_dir/eco/start/$corner.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $build_dir/eco
set eco_reports $build_dir/reports
file mkdir $eco_dir $eco_reports

# start state of every cell, to tell new, resized and moved cells apart later
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
# cells of the frozen layout that belong to no region, such as the routing stage's antenna diodes in the
# open strips beside the lane zone, stay so: joined to the nearest region, two such diodes of run 029's
# layout failed the legalizer's region check where they stand
set groupless {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
    lappend groupless [$inst getName]
  }
}
proc fence_new_cells_only {} {
  fence_new_cells
  set block [ord::get_db_block]
  foreach name $::groupless {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
  }
}

proc master {name} {
  set found [$::db findMaster sky130_fd_sc_hd__$name]
  if {$found eq "NULL"} {
    error "eco: no cell sky130_fd_sc_hd__$name"
  }
  return $found
}

proc place_at {inst place offset} {
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation [expr {$x + $offset}] $y
  $inst setPlacementStatus PLACED
}

proc banned {name} {
  foreach pattern $::banned_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# setup slack at an input pin, for the choice of the short path; unknown pins come last
proc pin_slack {inst pin} {
  set found [get_pins -quiet [$inst getName]/$pin]
  if {[llength $found] != 1} {
    return 1e9
  }
  set slack [get_property $found slack_max]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

remove_fillers
foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental -allow_congestion

# sites taken by the frozen cells, by row, for the split gates and delay cells below
set taken_sites [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken_sites [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
# whether a cell of the given width fits at a cell's origin: in a row and over no other cell (the one
# cell that starts at that origin is the one in question)
proc fits_in_place {inst width} {
  set box [$inst getBBox]
  return [fits_at [$box xMin] [$box yMin] $width]
}
proc fits_at {x y width} {
  set end [expr {$x + $width}]
  set in_row 0
  if {[dict exists $::row_spans $y]} {
    foreach span [dict get $::row_spans $y] {
      if {$x >= [lindex $span 0] && $end <= [lindex $span 1]} {
        set in_row 1
      }
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach other [dict get $::taken_sites $y] {
    lassign $other from to
    if {$from < $end && $to > $x && $from != $x} {
      return 0
    }
  }
  return 1
}
# the instance's sites as it now stands, in place of those it took at its origin before
proc take_sites {inst} {
  set box [$inst getBBox]
  set y [$box yMin]
  set kept [lsearch -all -inline -not -index 0 -integer -exact [dict get $::taken_sites $y] [$box xMin]]
  dict set ::taken_sites $y [linsert $kept 0 [list [$box xMin] [$box xMax]]]
}

# banned gates: split into two allowed gates, the input with the least slack on the second
set split_count 0
set split_log [open $eco_reports/eco.split.txt w]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__([ao]2111(?:oi|o|ai|a))_(\d+)$} $cell -> function drive]} {
    continue
  }
  if {![dict exists $decomposition $function]} {
    error "eco: no decomposition for $cell"
  }
  lassign [dict get $decomposition $function] first_function second_function
  lassign [$inst getLocation] x y
  set first ""
  for {set size [expr {max($drive, $first_drive)}]} {$size >= $first_drive} {incr size -1} {
    set candidate [$db findMaster sky130_fd_sc_hd__${first_function}_$size]
    if {$candidate ne "NULL" && ([$candidate getWidth] <= [[$inst getMaster] getWidth] || [fits_at $x $y [$candidate getWidth]])} {
      set first $candidate
      break
    }
  }
  if {$first eq ""} {
    error "eco: no $first_function of drive $first_drive or more fits in the place of [$inst getName]"
  }
  set second [master ${second_function}_[expr {max($drive, $second_drive)}]]

  set direct D1
  set least 1e9
  foreach pin {B1 C1 D1} {
    set slack [pin_slack $inst $pin]
    if {$slack < $least} {
      set least $slack
      set direct $pin
    }
  }
  set others [lsearch -all -inline -not -exact {B1 C1 D1} $direct]

  set inputs [dict create]
  foreach pin {A1 A2 B1 C1 D1} {
    dict set inputs $pin [[$inst findITerm $pin] getNet]
  }
  set output [[$inst findITerm [expr {[string match *i $function] ? "Y" : "X"}]] getNet]
  set first_output [expr {[string match *i $first_function] ? "Y" : "X"}]
  set second_input [expr {[$second findMTerm A_N] ne "NULL" ? "A_N" : "A"}]
  set second_output [expr {[$second findMTerm Y] ne "NULL" ? "Y" : "X"}]

  set name [$inst getName]
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst

  # the first gate takes the banned cell's name and place, so the frozen placement sees a resized cell
  set first_inst [odb::dbInst_create $block $first $name]
  set second_inst [odb::dbInst_create $block $second eco_split_$split_count]
  set middle [odb::dbNet_create $block eco_split_${split_count}_net]
  place_at $first_inst $place 0
  place_at $second_inst $place [$first getWidth]
  take_sites $first_inst

  [$first_inst findITerm A1] connect [dict get $inputs A1]
  [$first_inst findITerm A2] connect [dict get $inputs A2]
  [$first_inst findITerm B1] connect [dict get $inputs [lindex $others 0]]
  [$first_inst findITerm C1] connect [dict get $inputs [lindex $others 1]]
  [$first_inst findITerm $first_output] connect $middle
  [$second_inst findITerm $second_input] connect $middle
  [$second_inst findITerm B] connect [dict get $inputs $direct]
  [$second_inst findITerm $second_output] connect $output
  puts $split_log "$name $cell [$first getName] [$second getName] direct $direct"
  incr split_count
}
close $split_log
puts "eco: $split_count banned gates split"

# hold slack through an output pin; unknown pins count as failing
proc hold_slack {inst pin} {
  set found [get_pins -quiet [$inst getName]/$pin]
  if {[llength $found] != 1} {
    return -1e9
  }
  set slack [get_property $found slack_min]
  if {![string is double -strict $slack]} {
    return -1e9
  }
  return $slack
}

# delay cells: most hold far more slack than their own delay on the updated wires (run 018: a median of
# 0.69 ns through the dlygate4sd3 cells), so each takes the smallest candidate that keeps the hold slack
# through it at the margin, in its own place; a cell that no candidate serves becomes its chain of clock
# delay buffers, the first taking the cell's name and place and any second going ahead of it.
# A frozen cell never moves: where the chosen buffer is wider than the cell and the site beside it is
# taken, the cell becomes the narrow buffer in its place and the chosen one goes ahead of it as a new cell
# (run 036: four such delay cells had grown by a site and moved, beyond the frozen placement's exceptions)
set delay_count 0
set delay_added 0
set delay_kept_in_place 0
set delay_choice [dict create]
foreach inst [$block getInsts] {
  set cell [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
  if {![dict exists $delay_replacement $cell]} {
    continue
  }
  incr delay_count
  set start_width [[$inst getMaster] getWidth]
  set chosen ""
  foreach candidate $delay_candidates {
    $inst swapMaster [master $candidate]
    if {[hold_slack $inst X] >= $eco_delay_hold_margin} {
      set chosen $candidate
      break
    }
  }
  set chain [expr {$chosen ne "" ? [list $chosen] : [dict get $delay_replacement $cell]}]
  if {[[master [lindex $chain 0]] getWidth] > $start_width && ![fits_in_place $inst [[master [lindex $chain 0]] getWidth]]} {
    set chain [list $eco_delay_in_place {*}$chain]
    set chosen ""
    incr delay_kept_in_place
  }
  if {$chosen ne ""} {
    dict incr delay_choice $chosen
    take_sites $inst
    continue
  }
  dict incr delay_choice [join $chain +]
  $inst swapMaster [master [lindex $chain 0]]
  take_sites $inst
  foreach extra [lrange $chain 1 end] {
    set input [$inst findITerm A]
    set net [$input getNet]
    set added [odb::dbInst_create $block [master $extra] eco_delay_$delay_added]
    set link [odb::dbNet_create $block eco_delay_${delay_added}_net]
    place_at $added [list {*}[$inst getLocation] [$inst getOrient]] [[$inst getMaster] getWidth]
    $input disconnect
    [$added findITerm A] connect $net
    [$added findITerm X] connect $link
    $input connect $link
    incr delay_added
  }
}
puts "eco: $delay_count delay cells replaced, $delay_added cells added, $delay_kept_in_place kept in place as $eco_delay_in_place; [join [lmap {name count} $delay_choice {list $count $name}] {, }]"

foreach inst [$block getInsts] {
  if {[banned [[$inst getMaster] getName]]} {
    error "eco: banned cell left: [$inst getName]"
  }
}
global_connect
# the new gates join their region before the repair, which otherwise puts cells of no region into the
# open strips beside the lane zone, up to 1.8 mm away
fence_new_cells_only

# repair with the allowed cells; the tree and the unchanged cells keep their places, and the tools'
# hooks name any options that their repair needs for that
set keep_places [hook eco_repair_options]
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp {*}$keep_places
repair_timing -hold -hold_margin $eco_hold_margin {*}$keep_places

# the repair shifts neighbours to make room for its buffers, so every cell of the frozen layout goes back
# to its place and is locked there; legalization then moves only new cells, and the lock holds through
# routing, where the router would shift neighbours too. A cell that the repair sized up keeps its new size
# where the sites beside it are free, and otherwise its frozen size: legalized nearby, 43 such cells of
# the prefetcher's split stage moved in a trial on run 036's layout, beyond the frozen placement
set locked {}
set sizes_taken_back 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] start_master x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  set start_width [[$db findMaster $start_master] getWidth]
  if {[[$inst getMaster] getWidth] > $start_width} {
    if {[fits_in_place $inst [[$inst getMaster] getWidth]]} {
      take_sites $inst
    } elseif {![banned $start_master]} {
      $inst swapMaster [$db findMaster $start_master]
      incr sizes_taken_back
    } else {
      continue
    }
  }
  $inst setPlacementStatus LOCKED
  lappend locked $name
}
puts "eco: $sizes_taken_back cells that the repair sized up keep their frozen size, for want of free sites beside them"
# new cells join the placement region that they stand in, since the regions are closed to cells of none
fence_new_cells_only

# free sites for the new and grown cells next to where they stand, within their own region: with every
# frozen neighbour locked, the legalizer moved split gates by up to 1.8 mm to the edge of their region
proc first_reaching {intervals position} {
  # index of the first of the sorted, disjoint intervals that ends after the position
  set low 0
  set high [llength $intervals]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $intervals $middle 1] <= $position} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  return $low
}

proc free_sites_near {insts rows_away reach} {
  set block [ord::get_db_block]
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set moving [dict create]
  foreach inst $insts {
    dict set moving $inst 1
  }
  set used [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $moving $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    foreach y [dict keys $segments] {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend used $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  # sorted and merged, so that the ends rise along each row
  foreach y [dict keys $used] {
    set merged {}
    foreach interval [lsort -integer -index 0 [dict get $used $y]] {
      lassign $interval from to
      if {[llength $merged] > 0 && $from <= [lindex $merged end 1]} {
        lset merged end 1 [tcl::mathfunc::max $to [lindex $merged end 1]]
      } else {
        lappend merged $interval
      }
    }
    dict set used $y $merged
  }
  set heights [lsort -integer [dict keys $segments]]
  set pitch [expr {[lindex $heights 1] - [lindex $heights 0]}]
  set placed 0
  set unplaced {}
  foreach inst $insts {
    set master [$inst getMaster]
    set width [$master getWidth]
    if {[$master getHeight] > $pitch} {
      continue
    }
    lassign [$inst getLocation] x y
    set boxes {}
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      foreach region_box [[$group getRegion] getBoundaries] {
        lappend boxes [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
      }
    }
    set best ""
    set best_cost [expr {$reach + $rows_away * $pitch + 1}]
    foreach row_y $heights {
      set dy [expr {abs($row_y - $y)}]
      if {$dy >= $best_cost} {
        continue
      }
      set taken [expr {[dict exists $used $row_y] ? [dict get $used $row_y] : {}}]
      foreach segment [dict get $segments $row_y] {
        lassign $segment start end orient site
        set low [tcl::mathfunc::max $start [expr {$x - $reach}]]
        set high [tcl::mathfunc::min $end [expr {$x + $reach + $width}]]
        if {$high - $low < $width} {
          continue
        }
        set index [first_reaching $taken $low]
        set gap_start $low
        while 1 {
          if {$index < [llength $taken]} {
            lassign [lindex $taken $index] from to
          } else {
            set from $high
            set to $high
          }
          set gap_end [tcl::mathfunc::min $from $high]
          set left [expr {$start + (($gap_start - $start + $site - 1) / $site) * $site}]
          set right [expr {$start + (($gap_end - $width - $start) / $site) * $site}]
          if {$right >= $left} {
            set want [expr {$start + round(double($x - $start) / $site) * $site}]
            set at [tcl::mathfunc::max $left [tcl::mathfunc::min $right $want]]
            set cost [expr {abs($at - $x) + $dy}]
            if {$cost < $best_cost} {
              set inside [expr {$boxes eq {}}]
              foreach region_box $boxes {
                lassign $region_box bx1 by1 bx2 by2
                if {$at >= $bx1 && $at + $width <= $bx2 && $row_y >= $by1 && $row_y + [$master getHeight] <= $by2} {
                  set inside 1
                  break
                }
              }
              if {$inside} {
                set best [list $at $row_y $orient]
                set best_cost $cost
              }
            }
          }
          if {$from >= $high} {
            break
          }
          set gap_start [tcl::mathfunc::max $gap_start $to]
          incr index
        }
      }
    }
    if {$best ne ""} {
      lassign $best at row_y orient
      $inst setOrient $orient
      $inst setLocation $at $row_y
      set taken [expr {[dict exists $used $row_y] ? [dict get $used $row_y] : {}}]
      dict set used $row_y [linsert $taken [first_reaching $taken $at] [list $at [expr {$at + $width}]]]
      incr placed
    } else {
      lappend unplaced $inst
    }
  }
  puts "eco: $placed of [llength $insts] new and grown cells put on free sites near their places"
  return $unplaced
}

set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend movable $inst
  }
}
set unplaced [free_sites_near $movable $eco_site_rows [dbu $eco_site_reach]]
# cells with no free site near them look further, in their own region; left to the legalizer, two of
# them went out of their region on run 029's layout
if {[llength $unplaced] > 0} {
  set unplaced [free_sites_near $unplaced $eco_far_rows [dbu $eco_far_reach]]
}
detailed_placement
check_placement

# nets on new, resized or moved cells lose their wires and are routed again
set touched [dict create]
set changes [open $eco_reports/eco.changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    puts $changes "added $name [lindex $now 0]"
  } elseif {[dict get $start_cells $name] eq $now} {
    continue
  } else {
    set was [dict get $start_cells $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      puts $changes "resized $name [lindex $was 0] [lindex $now 0]"
    }
    if {[lrange $was 1 end] ne [lrange $now 1 end]} {
      puts $changes "moved $name [lrange $was 1 end] [lrange $now 1 end]"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $changes
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
repair_antennas -ratio_margin $antenna_margin

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $eco_route_time_limit \
  -output_drc $eco_reports/eco.drc.rpt
# the antenna count is only set by check_antennas, so each round checks first
for {set round 0} {$round < $eco_antenna_rounds} {incr round} {
  check_antennas
  if {[ant::antenna_violation_count] == 0} {
    break
  }
  repair_antennas -ratio_margin $antenna_margin
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $eco_route_time_limit \
    -output_drc $eco_reports/eco.drc.rpt
}

# nets that the router left open lose their wires and are routed again; the router's own report names
# them (run 018 left a scan enable branch in three pieces, and extraction then failed on it)
proc open_nets {report} {
  set names {}
  set type ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {$type eq "Open" && [regexp {srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regsub {^net:} $source {} name] && $name ni $names} {
          lappend names $name
        }
      }
    }
  }
  close $handle
  return $names
}
for {set round 0} {$round < $eco_open_rounds} {incr round} {
  set open_names [open_nets $eco_reports/eco.drc.rpt]
  if {[llength $open_names] == 0} {
    break
  }
  puts "eco: [llength $open_names] open nets routed again: $open_names"
  global_route -start_incremental -allow_congestion
  foreach name $open_names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $eco_route_time_limit \
    -output_drc $eco_reports/eco.drc.rpt
}
puts "eco: [llength [open_nets $eco_reports/eco.drc.rpt]] open nets left"
check_antennas -report_file $eco_reports/eco.antenna.rpt

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $fill_order
global_connect
check_placement

# the database and views first, since extraction drops the router's patches
file mkdir $eco_dir
write_db $build_dir/eco.odb
write_def $eco_dir/trg.def
write_verilog $eco_dir/trg.v

# delays at the slow corner with the updated rules, for the gate-level simulations
extract_parasitics -ext_model_file $kit_update_rules(max) -allow_connection_faults
write_sdf -corner slow $eco_dir/trg.sdf
