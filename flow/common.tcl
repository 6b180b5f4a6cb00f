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

# libraries and layouts of the cells, the SRAMs from their run-time copies
proc read_views {} {
  global tech_lef cell_lef cell_libs sram_masters build_dir
  read_lef $tech_lef
  read_lef $cell_lef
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
  global build_dir
  set ::clock_tree_built $tree_built
  read_views
  read_db $build_dir/$stage.odb
  read_constraints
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
