source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/scan.tcl

read_views
read_verilog $build_dir/synth/trg.v
link_design trg

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set site_master [[lindex [$db getLibs] 0] findSite $site]
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]

# macros by slot
proc find_slot {slot} {
  global block slot_instance sram_masters
  set pattern [dict get $slot_instance $slot]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $slot matches [llength $found] SRAM instances by /$pattern/"
  }
  return [lindex $found 0]
}
foreach slot [concat $north_row $south_row] {
  if {$slot ne "lane_zone"} {
    set slot_inst($slot) [find_slot $slot]
  }
}
proc width_of {slot} { um [[$::slot_inst($slot) getMaster] getWidth] }
proc height_of {slot} { um [[$::slot_inst($slot) getMaster] getHeight] }

# outline from the cell area, with taps at one per row stretch of twice the tap distance; every flop
# counts at the size of its scan twin, which replaces it after the floorplan
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> kind]} {
    set master [$db findMaster sky130_fd_sc_hd__s$kind]
  }
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set tap_master [$db findMaster $tap_cell]
set tap_share [expr {[um [$tap_master getWidth]] / (2 * $tap_distance)}]
set macro_area 0.0
set keepout_area 0.0
foreach row [list $north_row $south_row] {
  set slots [lsearch -all -inline -not $row lane_zone]
  foreach slot $slots {
    set width [width_of $slot]
    set height [height_of $slot]
    set macro_area [expr {$macro_area + $width * $height}]
    set ring [expr {($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
    # the row's end macros stand on the core edge, where their keep-out falls outside
    if {$slot eq [lindex $slots 0] || $slot eq [lindex $slots end]} {
      set ring [expr {$ring - $halo * ($height + 2 * $halo)}]
    }
    set keepout_area [expr {$keepout_area + $ring}]
  }
}
set free_area [expr {$cell_area / ($utilization - $tap_share)}]
set core_area [expr {$free_area + $macro_area + $keepout_area}]
# the die is aspect_ratio times as wide as high: (a h - 2 mx)(h - 2 my) = core area
if {[llength $frozen_outline]} {
  lassign $frozen_outline die_width die_height
} else {
  set a $aspect_ratio
  set b [expr {-2 * ($die_margin_x + $a * $die_margin_y)}]
  set c [expr {4 * $die_margin_x * $die_margin_y - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set die_width [expr {$a * $die_height}]
}
set core_x [expr {round($die_margin_x / $site_width) * $site_width}]
set core_y [expr {round($die_margin_y / $row_height) * $row_height}]
set rows [expr {round(($die_height - 2 * $core_y) / $row_height)}]
set sites [expr {round(($die_width - 2 * $core_x) / $site_width)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]

file mkdir $build_dir/reports
set report [open $build_dir/reports/outline.txt w]
puts $report [format "cell area          %10.0f um2" $cell_area]
puts $report [format "tap share          %10.4f" $tap_share]
puts $report [format "macro area         %10.0f um2" $macro_area]
puts $report [format "keep-out area      %10.0f um2" $keepout_area]
puts $report [format "free area at %.2f  %10.0f um2" $utilization $free_area]
puts $report [format "core               %10.2f x %.2f um, %.3f mm2, %d rows" $core_width $core_height [expr {$core_width * $core_height / 1e6}] $rows]
puts $report [format "die                %10.2f x %.2f um, %.3f mm2, %.2f to 1" $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] -site $site
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
read_constraints

# macro rows: each half flush with its core edge, 60 um channels, top edges on the SRAM grid
proc grid_top {top direction} {
  global sram_grid sram_grid_offset
  set steps [expr {($top - $sram_grid_offset) / $sram_grid}]
  set steps [expr {$direction > 0 ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  expr {$steps * $sram_grid + $sram_grid_offset}
}
proc place_row {row side orient} {
  global channel band core_x core_y core_width core_height slot_inst
  set split [lsearch $row lane_zone]
  set west [lrange $row 0 [expr {$split - 1}]]
  set east [lrange $row [expr {$split + 1}] end]
  set placed {}
  set x $core_x
  foreach slot $west {
    lappend placed $slot $x
    set x [expr {$x + [width_of $slot] + $channel}]
  }
  set x [expr {$core_x + $core_width}]
  foreach slot [lreverse $east] {
    set x [expr {$x - [width_of $slot]}]
    lappend placed $slot $x
    set x [expr {$x - $channel}]
  }
  foreach {slot x} $placed {
    set height [height_of $slot]
    if {$side eq "south"} {
      set top [grid_top [expr {$core_y + [dict get $band [lindex $slot 0]] + $height}] 1]
    } else {
      set top [grid_top [expr {$core_y + $core_height - [dict get $band [lindex $slot 0]]}] -1]
    }
    set x [expr {round($x * 200) / 200.0}]
    place_macro -macro_name [$slot_inst($slot) getName] -location [list $x [expr {$top - $height}]] \
      -orientation [dict get $orient [lindex $slot 0]] -exact
    $slot_inst($slot) setPlacementStatus FIRM
  }
}
place_row $north_row north $north_orient
place_row $south_row south $south_orient

# zones from the placed macros
proc edges {slot} {
  set box [$::slot_inst($slot) getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }
}
proc beside_lane_zone {row offset} {
  lindex $row [expr {[lsearch $row lane_zone] + $offset}]
}
set lane_west [tcl::mathfunc::max [lindex [edges [beside_lane_zone $north_row -1]] 2] [lindex [edges [beside_lane_zone $south_row -1]] 2]]
set lane_east [tcl::mathfunc::min [lindex [edges [beside_lane_zone $north_row 1]] 0] [lindex [edges [beside_lane_zone $south_row 1]] 0]]
set spine_south [lindex [edges [lindex $south_row 0]] 3]
set spine_north [lindex [edges [lindex $north_row 0]] 1]
puts $report [format "lane zone          x %.2f to %.2f, %.2f um wide" $lane_west $lane_east [expr {$lane_east - $lane_west}]]
foreach slot [lsearch -all -inline -not [concat $north_row $south_row] lane_zone] {
  puts $report [format "%-8s %-36s %s at %.2f %.2f" $slot [$slot_inst($slot) getName] [$slot_inst($slot) getOrient] {*}[lrange [edges $slot] 0 1]]
}
close $report

# soft blockages over the channel mouths, at the spine and at the band
foreach row [list $north_row $south_row] {
  for {set i 0} {$i < [llength $row] - 1} {incr i} {
    set left [lindex $row $i]
    set right [lindex $row [expr {$i + 1}]]
    if {$left eq "lane_zone" || $right eq "lane_zone"} {
      continue
    }
    lassign [edges $left] -> left_bottom channel_west left_top
    lassign [edges $right] channel_east right_bottom -> right_top
    set bottom [tcl::mathfunc::max $left_bottom $right_bottom]
    set top [tcl::mathfunc::min $left_top $right_top]
    foreach {y1 y2} [list $bottom [expr {$bottom + $mouth_depth}] [expr {$top - $mouth_depth}] $top] {
      set blockage [odb::dbBlockage_create $block [dbu $channel_west] [dbu $y1] [dbu $channel_east] [dbu $y2]]
      $blockage setSoft
    }
  }
}

# room for the first buffer of each SRAM output: an output may drive 27.6 fF, about 100 um of wire, and
# where the placer had filled the rows in front of the pins the repair's buffers stood up to 310 um away
# (run 034: 24 output pins over their limit, the low FIFO's and both alert macros'). Soft blockages keep
# the first rows beyond the keep-out in front of each edge's output pins free of global placement; the
# legalizer may still fill them, so the repair finds sites there.
foreach slot [lsearch -all -inline -not [concat $north_row $south_row] lane_zone] {
  lassign [edges $slot] x1 y1 x2 y2
  set spans [dict create]
  foreach iterm [$slot_inst($slot) getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [expr {$pin_y - $y1 < $y2 - $pin_y ? "bottom" : "top"}]
    if {[dict exists $spans $edge]} {
      lassign [dict get $spans $edge] low high
      dict set spans $edge [list [expr {min($low, $pin_x)}] [expr {max($high, $pin_x)}]]
    } else {
      dict set spans $edge [list $pin_x $pin_x]
    }
  }
  dict for {edge span} $spans {
    lassign $span low high
    set room_x1 [expr {max($core_x, $low - $output_room_margin)}]
    set room_x2 [expr {min($core_x + $core_width, $high + $output_room_margin)}]
    if {$edge eq "bottom"} {
      set room_y2 [expr {$y1 - $halo}]
      set room_y1 [expr {max($core_y, $room_y2 - $output_room_rows * $row_height)}]
    } else {
      set room_y1 [expr {$y2 + $halo}]
      set room_y2 [expr {min($core_y + $core_height, $room_y1 + $output_room_rows * $row_height)}]
    }
    if {$room_y2 > $room_y1} {
      set blockage [odb::dbBlockage_create $block [dbu $room_x1] [dbu $room_y1] [dbu $room_x2] [dbu $room_y2]]
      $blockage setSoft
      puts [format "floorplan: output room of %s, %s edge, x %.1f to %.1f, y %.1f to %.1f" $slot $edge \
        $room_x1 $room_x2 $room_y1 $room_y2]
    }
  }
}

# the thin bands between the core edge and the banks and alert macros carry wires only: rows there are
# too short for taps
foreach slot [lsearch -all -inline -not [concat $north_row $south_row] lane_zone] {
  if {[dict get $band [lindex $slot 0]] >= 2 * $halo} {
    continue
  }
  lassign [edges $slot] x1 y1 x2 y2
  set x1 [expr {max($core_x, $x1 - $halo)}]
  set x2 [expr {min($core_x + $core_width, $x2 + $halo)}]
  if {$y1 - $core_y < $core_y + $core_height - $y2} {
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $core_y] [dbu $x2] [dbu $y1]]
  } else {
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y2] [dbu $x2] [dbu [expr {$core_y + $core_height}]]]
  }
}

# pins
set margin 10.0
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:[expr {$lane_west + $margin}]-[expr {$lane_east - $margin}]
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:[expr {$lane_west + $margin}]-[expr {$lane_east - $margin}]
foreach {slot range} $fifo_pins {
  lassign [edges $slot] x1 -> x2
  lassign $range first last
  regexp {^(.*)\[(\d+)\]$} $first -> bus low
  regexp {\[(\d+)\]$} $last -> high
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  set_io_pin_constraint -pin_names [get_ports $names] -region bottom:[expr {$x1 + $margin}]-[expr {$x2 - $margin}]
}
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:[expr {$spine_south + $margin}]-[expr {$spine_north - $margin}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# scan flops
scan_swap

# placement regions, one exclusive region a side of each lane-zone boundary, on the row grid, and one
# for the output queue in the bands under the FIFO macros; a margin strip along each boundary stays
# open, because timing-driven placement and the tree builder need rows outside every region for
# buffers that no region holds yet
proc snap {value pitch origin} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
set west_x [snap $lane_west $site_width $core_x]
set east_x [snap $lane_east $site_width $core_x]
set strip_west [snap [expr {$lane_west - $margin_strip / 2}] $site_width $core_x]
set strip_east [snap [expr {$lane_east + $margin_strip / 2}] $site_width $core_x]
set lane_west_x [snap [expr {$lane_west + $margin_strip / 2}] $site_width $core_x]
set lane_east_x [snap [expr {$lane_east - $margin_strip / 2}] $site_width $core_x]
lassign [edges {fifo 0}] fifo0_left fifo0_bottom
lassign [edges {fifo 1}] -> fifo1_bottom fifo1_right
set fifo0_left [snap $fifo0_left $site_width $core_x]
set fifo1_right [snap $fifo1_right $site_width $core_x]
set fifo0_band [snap [expr {$fifo0_bottom - $halo}] $row_height $core_y]
set fifo1_band [snap [expr {$fifo1_bottom - $halo}] $row_height $core_y]
set region_boxes [dict create \
  west [list $core_x $core_y $fifo0_left $core_top  $fifo0_left $fifo0_band $strip_west $core_top] \
  lane [list $lane_west_x $core_y $lane_east_x $core_top] \
  east [list $strip_east $fifo1_band $fifo1_right $core_top  $fifo1_right $core_y $core_right $core_top] \
  pix [list $fifo0_left $core_y $strip_west $fifo0_band  $strip_east $core_y $fifo1_right $fifo1_band]]

foreach {name boxes} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach {x1 y1 x2 y2} $boxes {
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set group($name) [odb::dbGroup_create $region $name]
}

# units by the table; the assignment of each cell comes from the synthesized netlist
set unit_region [dict create]
set table [open $unit_table]
foreach line [split [read $table] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  dict set unit_region [lindex $line 0] [lindex $line 1]
}
close $table
set cell_unit [dict create]
set assignment [open $build_dir/synth/units.assign]
while {[gets $assignment line] >= 0} {
  dict set cell_unit [lindex $line 1] [lindex $line 0]
}
close $assignment
set fenced [dict create]
set fenced_macros [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![dict exists $cell_unit $name]} {
    error "floorplan: $name has no placement unit"
  }
  set region [dict get $unit_region [dict get $cell_unit $name]]
  # the few glue cells that no unit claims, such as constant drivers, stand in the lane zone
  if {$region eq "auto"} {
    set region lane
  }
  if {[info exists group($region)]} {
    $group($region) addInst $inst
    dict incr fenced $region
  }
}
# each macro joins a region, so that the buffers that repair puts on its pins' nets join that region
# too: a buffer on a net of a macro in no group belongs to no region, and the repair behind the tree
# legalized such buffers into the open strips beside the lane zone, up to 1.6 mm from the SRAM output
# that they drive (run 030). A macro joins the region that its kind names in the settings, else the one
# that holds its centre
set slot_of [dict create]
foreach slot [array names slot_inst] {
  dict set slot_of [$slot_inst($slot) getName] $slot
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set holder ""
  set kind [lindex [dict get $slot_of [$inst getName]] 0]
  if {[dict exists $macro_region $kind]} {
    set holder [dict get $macro_region $kind]
  } else {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict for {name boxes} $region_boxes {
      foreach {x1 y1 x2 y2} $boxes {
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
          set holder $name
        }
      }
    }
  }
  if {$holder eq "" || ![info exists group($holder)]} {
    error "floorplan: no region for [$inst getName]"
  }
  $group($holder) addInst $inst
  dict incr fenced_macros $holder
}
set report [open $build_dir/reports/outline.txt a]
puts $report "macros by region: $fenced_macros"
dict for {name boxes} $region_boxes {
  puts $report [format "region %-6s %6d cells, boxes %s" $name [dict get $fenced $name] $boxes]
}
close $report

# supplies
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

report_stage floorplan
save_stage floorplan
