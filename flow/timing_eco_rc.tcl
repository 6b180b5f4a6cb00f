# sign-off's extraction of a layout stage for one corner, from its DEF; the layout tool's own extraction
# read up to 21% less capacitance on the long wires of run 039's failing paths
source [file join [file dirname [info script]] settings kit.tcl]
set build_dir $::env(FLOW_BUILD)
set stage $::env(RC_STAGE)
set corner $::env(RC_CORNER)
set rules [dict get {slow max fast min} $corner]

read_lef $tech_lef
read_lef $build_dir/kit/[file tail $cell_lef]
foreach master $sram_masters {
  read_lef $build_dir/kit/$master.lef
}
read_def $build_dir/$stage.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules($rules)
file mkdir $build_dir/rc
write_spef $build_dir/rc/$stage.$corner.spef
