source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/final.tcl
load_stage route 1

filler_placement $fill_order
global_connect
check_placement

file mkdir $build_dir/final
write_def $build_dir/final/trg.def
write_verilog $build_dir/final/trg.v
write_db $build_dir/final.odb
