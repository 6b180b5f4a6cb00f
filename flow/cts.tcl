source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/scan.tcl
load_stage place
set block [ord::get_db_block]

# The tree builder gives macros a tree of their own, which reached the SRAMs' clock pins up to 3 ns
# after the registers (run 025's routed trial), and the SRAM inputs then missed hold. The SRAM clock
# pins leave the clock net while the tree is built, and each then joins the register leaf nearest it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^clk[01]$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size

# whether a clock net comes from the port through buffers and inverters alone, with no clock gate
proc ungated_from {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# whether every load of a net is a register's or a clock gate's clock pin
proc registers_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}

# leaves of the core clock's tree: nets from a tree buffer to register clock pins and nothing else.
# The tree also hangs registers on nets that drive further tree buffers, two to four levels early, and an
# SRAM on such a net was clocked 1.19 ns ahead of the register mean at ss (trial k1). Leaves of clock
# gates are about 1 ns early too, but left out they took the FIFO macro's read paths from -0.108 to
# -0.308 ns of setup (trial k4), since its half-cycle read gains from the early clock.
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {![ungated_from $net clk] || ![registers_only $net]} {
    continue
  }
  dict set leaves [$net getName] [list $net {*}[inst_center [$driver getInst]]]
}

foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on leaf %s, %.0f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
set_propagated_clock [all_clocks]

# the constraints again, now counting port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
fence_new_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_skew > $build_dir/reports/cts.skew.txt
save_stage cts
