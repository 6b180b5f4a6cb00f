# scan flop swap after the floorplan and chain stitching by location after the first placement

proc scan_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# every flop becomes its scan twin, with the scan enable on scan_en
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> kind]} {
      continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$twin eq "NULL"} {
      error "scan: [$master getName] has no scan twin"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin $name.scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    [$scan_inst findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# the clock port behind a clock pin, through buffers, inverters and clock gates, and whether it is inverted
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(sdlclkp|dlclkp)_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return {}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine order over bands of the given height, west to east in even bands
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# the flop of a list nearest a port, by the Manhattan distance between centers
proc nearest_flop {port flops} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# chains: each starts and ends on the flops nearest its scan ports on the west edge and runs through a
# strip of the domain's flops between them, strips of equal count from west to east in serpentine order.
# Flops on the falling edge go first, and no chain ends on a synchronizer's first stage
proc scan_stitch {domains band_um first_stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
    lassign $source port inverted
    set falling [expr {[regexp {df[a-z]*n_} [[$inst getMaster] getName]] != $inverted}]
    dict lappend flops $port [list $inst $falling]
  }

  set chain 0
  set record [open $::build_dir/scan_chains.txt w]
  foreach {port count} $domains {
    if {![dict exists $flops $port]} {
      error "scan: no flops on $port"
    }
    set members [dict get $flops $port]
    set on_falling [dict create]
    foreach item $members {
      if {[lindex $item 1]} {
        dict set on_falling [lindex $item 0] 1
      }
    }
    set falling_pool [lmap item $members { if {[lindex $item 1]} { lindex $item 0 } else continue }]
    set rising_pool [lmap item $members { if {![lindex $item 1]} { lindex $item 0 } else continue }]

    # ends beside the west edge. Falling-edge flops head the chains while any are left, so that they stay
    # first on every chain
    set heads {}
    set tails {}
    for {set part 0} {$part < $count} {incr part} {
      set index [expr {$chain + $part}]
      set pool [expr {[llength $falling_pool] ? "falling_pool" : "rising_pool"}]
      set head [nearest_flop "scan_in\[$index\]" [set $pool]]
      set $pool [lsearch -all -inline -not -exact [set $pool] $head]
      lappend heads $head
      set pool [expr {[llength $rising_pool] ? "rising_pool" : "falling_pool"}]
      set candidates [lmap inst [set $pool] { if {![string match $first_stage [$inst getName]]} { set inst } else continue }]
      set tail [nearest_flop "scan_out\[$index\]" $candidates]
      set $pool [lsearch -all -inline -not -exact [set $pool] $tail]
      lappend tails $tail
    }
    set ends [concat $heads $tails]
    set members [lmap item $members { if {[lindex $item 0] ni $ends} { set item } else continue }]

    set by_x [lsort -integer -index 1 [lmap item $members {
      list [lindex $item 0] [lindex [inst_center [lindex $item 0]] 0] [lindex $item 1]
    }]]
    set total [llength $by_x]
    for {set part 0} {$part < $count} {incr part} {
      set strip [lrange $by_x [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
      set falling [lmap item $strip { if {[lindex $item 2]} { lindex $item 0 } else continue }]
      set rising [lmap item $strip { if {![lindex $item 2]} { lindex $item 0 } else continue }]
      set head [lindex $heads $part]
      set tail [lindex $tails $part]
      set order [concat [list $head] [serpentine $falling $band] [serpentine $rising $band] [list $tail]]
      set falling_count [llength [lmap inst $order { if {[dict exists $on_falling $inst]} { set inst } else continue }]]
      stitch_chain $chain $order
      puts $record [list $chain $port [llength $order] $falling_count [[lindex $order 0] getName] [[lindex $order end] getName]]
      incr chain
    }
  }
  close $record
  puts "scan: $chain chains stitched"
}

proc stitch_chain {chain order} {
  set block [ord::get_db_block]
  set previous [scan_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName].scan_q]
      $q connect $previous
    }
  }

  # the port was tied low in the RTL; a buffer now drives it from the chain's last flop
  set out [scan_net "scan_out\[$chain\]"]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[llength [lmap i [$tie getITerms] { if {[$i isOutputSignal] && [$i getNet] ne "NULL"} { set i } else continue }]] == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out
  lassign [inst_center [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain has [llength $order] flops"
}
