# sites taken by the cells as they stand, and the rows' spans, by row
proc record_sites {} {
  set block [ord::get_db_block]
  set ::taken_sites [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::taken_sites [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set ::row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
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
# start state of every cell, to tell new, resized and moved cells apart later. Cells that belong to no
# region, such as the routing stage's antenna diodes in the open strips beside the lane zone, stay so:
# joined to the nearest region, two such diodes of run 029's layout failed the legalizer's region check
# where they stand
proc record_start_cells {} {
  set ::start_cells [dict create]
  set ::groupless {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
      lappend ::groupless [$inst getName]
    }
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

# The repair shifts neighbours to make room for its buffers, so every cell of the start layout goes back
# to its place and is locked there; legalization then moves only new cells, and the lock holds through
# routing, where the router would shift neighbours too. A cell that the repair sized up keeps its new size
# where the sites beside it are free, and otherwise its start size where the given command allows it:
# legalized nearby, 43 such cells of the prefetcher's split stage moved in a trial on run 036's layout,
# beyond the frozen placement.
proc lock_start_cells {may_restore} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::locked {}
  set taken_back 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::start_cells $name]} {
      continue
    }
    lassign [dict get $::start_cells $name] start_master x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    set start_width [[$db findMaster $start_master] getWidth]
    if {[[$inst getMaster] getWidth] > $start_width} {
      if {[fits_in_place $inst [[$inst getMaster] getWidth]]} {
        take_sites $inst
      } elseif {[{*}$may_restore $start_master]} {
        $inst swapMaster [$db findMaster $start_master]
        incr taken_back
      } else {
        continue
      }
    }
    $inst setPlacementStatus LOCKED
    lappend ::locked $name
  }
  puts "eco: $taken_back cells that the repair sized up keep their start size, for want of free sites beside them"
  # new cells join the placement region that they stand in, since the regions are closed to cells of none
  fence_new_cells_only
}

proc always {args} {
  return 1
}

proc never {args} {
  return 0
}

# new and grown cells on free sites near them; those with none there look further, in their own region:
# left to the legalizer, two of them went out of their region on run 029's layout
proc place_changed_cells {rows reach far_rows far_reach} {
  set movable {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      lappend movable $inst
    }
  }
  set unplaced [free_sites_near $movable $rows [dbu $reach]]
  if {[llength $unplaced] > 0} {
    set unplaced [free_sites_near $unplaced $far_rows [dbu $far_reach]]
  }
  detailed_placement
  check_placement
}

# nets on new, resized or moved cells lose their wires and are routed again, with rounds of antenna
# repair and of routing again the nets that the router left open; the changes, the router's report and
# the antenna report go to files that start with the given prefix
proc route_changed_nets {prefix time_limit antenna_margin antenna_rounds open_rounds} {
  set block [ord::get_db_block]
  set touched [dict create]
  set changes [open $prefix.changes.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $::start_cells $name]} {
      puts $changes "added $name [lindex $now 0]"
    } elseif {[dict get $::start_cells $name] eq $now} {
      continue
    } else {
      set was [dict get $::start_cells $name]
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

  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $time_limit \
    -output_drc $prefix.drc.rpt
  # the antenna count is only set by check_antennas, so each round checks first
  for {set round 0} {$round < $antenna_rounds} {incr round} {
    check_antennas
    if {[ant::antenna_violation_count] == 0} {
      break
    }
    repair_antennas -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $time_limit \
      -output_drc $prefix.drc.rpt
  }

  for {set round 0} {$round < $open_rounds} {incr round} {
    set open_names [open_nets $prefix.drc.rpt]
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
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_time_limit $time_limit \
      -output_drc $prefix.drc.rpt
  }
  puts "eco: [llength [open_nets $prefix.drc.rpt]] open nets left"
  check_antennas -report_file $prefix.antenna.rpt

  foreach name $::locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
