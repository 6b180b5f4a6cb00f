source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/grt.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/final.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/eco_common.tcl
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

record_start_cells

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
record_sites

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

# a grown cell that no free site takes goes back to its frozen size unless that size is banned
proc allowed {name} {
  return [expr {![banned $name]}]
}
lock_start_cells allowed

place_changed_cells $eco_site_rows $eco_site_reach $eco_far_rows $eco_far_reach

route_changed_nets $eco_reports/eco $eco_route_time_limit $antenna_margin $eco_antenna_rounds $eco_open_rounds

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
