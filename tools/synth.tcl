# gatesyn tools/synth.tcl OUT_DIR SOURCES...
# run from the project's root; OUT_DIR gets trg.v, the stages for eqcheck and the reports.
# Modules named in env(SYNTH_BLACKBOXES) stay black boxes, for trials while the RTL is incomplete.
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
file mkdir $out_dir $out_dir/stages
source flow/settings/kit.tcl

set_thread_count 8

# libraries: the slow corner sets the units, the macros come last
read_liberty $cell_libs(slow)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
set_dont_use $dont_use

# wires of the process
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

# registers pair by name with the RTL, store true values, and constant or equal ones stay
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# each unit built in place with the whole design's times, nothing crossing its ports, so that every cell
# stays under its unit for the placement fences and the nets between units are the RTL's ports; modules
# under 500 gates are optimised with their parent
set_keep_hierarchy -all -min_size 500 -in_place

# sources, package first
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top trg $sources

# the functional constraints, as sign-off reads them
read_sdc -read_dir /opt/signoff constraints/func.sdc

# margin for the scan flops (setup and clock to output, about 0.2 ns at the slow corner) and sizing; the
# long wires between regions are repaired at placement, where their lengths are known, because 1.0 ns
# on every path bought upsized cells and 0.75 ns of placed slack; env(SYNTH_MARGIN) overrides it for trials
set margin 0.3
if {[info exists ::env(SYNTH_MARGIN)]} {
  set margin $::env(SYNTH_MARGIN)
}
set_clock_uncertainty -setup [expr {0.28 + $margin}] [all_clocks]

# clock gates stay, also where a gate is always open
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# the east spine runs short of tracks, so wire is priced against area; 0.5 gave the least global-route
# overflow of 0.5, 1 and 2 in one placement each (run 017)
set_layout_estimate -figures {wire_price 0.5}

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/trg.v
