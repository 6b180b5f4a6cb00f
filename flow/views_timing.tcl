source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(VIEW_THREADS)

# one corner per session: with several corners loaded, the fast model takes the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set rc_corner [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set rules [string map [list .max. .$rc_corner.] $rc_rules(max)]
if {[info exists ::env(VIEW_RC_DIR)] && $::env(VIEW_RC_DIR) ne ""} {
  set rules [file join $::env(VIEW_RC_DIR) [file tail $rules]]
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $build_dir/kit/$master.lef
}
# the SRAMs have a typical view only, so every corner takes it under the constraints' derate
read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $build_dir/kit/${master}_TT_1p8V_25C.lib
}
read_db $::env(VIEW_DB)

# parasitics of this corner
# shorts that the router left are read as they are drawn, as the flow's own delays are
extract_parasitics -ext_model_file $rules -allow_connection_faults
write_spef $view_dir/trg_$corner.spef
read_spef $view_dir/trg_$corner.spef

# functional constraints without the port drivers
# the driving cell names a slow-corner buffer, and the model would count its delay into every arc
set ::clock_tree_built 1
set source [open [file join [file dirname $flow_dir] constraints func.sdc]]
set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
file mkdir $view_dir/work
set sdc $view_dir/work/func_$corner.sdc
set sink [open $sdc w]
puts $sink [join $kept \n]
close $sink
read_sdc $sdc

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name trg_$corner $view_dir/trg_$corner.lib
