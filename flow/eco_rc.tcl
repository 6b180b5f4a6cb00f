source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/eco.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# ECO_STAGE names the database, ECO_TAG the folder of its parasitics and the reports' prefix, and
# ECO_RULES=kit takes the kit's own rules for the figures before the update
set stage $::env(ECO_STAGE)
set tag $::env(ECO_TAG)
load_stage $stage 1
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_RULES)] && $::env(ECO_RULES) eq "kit"} {
  array set kit_update_rules [array get rc_rules]
} else {
  source $kit_update_layer_rc
}

# parasitics of every corner with the updated rules, written before any timing so that the routed
# database in this session is never written back
set spef_dir $build_dir/eco/$tag
file mkdir $spef_dir
foreach {corner rules} $eco_corner_rules {
  extract_parasitics -ext_model_file $kit_update_rules($rules) -allow_connection_faults
  write_spef $spef_dir/$corner.spef
}
foreach {corner rules} $eco_corner_rules {
  read_spef -corner $corner $spef_dir/$corner.spef
}

report_stage eco_$tag
