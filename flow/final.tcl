source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/final.tcl
load_stage timing_eco_2 1

filler_placement $fill_order
global_connect
check_placement

file mkdir $build_dir/final
write_def $build_dir/final/trg.def
write_verilog $build_dir/final/trg.v
write_db $build_dir/final.odb

# delays of the routed netlist at the slow corner, for the scan shift simulation; shorts that the router
# left are read as they are drawn. The layout is written first, because extraction drops the router's
# patches from the database. The extraction reaches the delay file only through a SPEF read back: without
# it every wire had no delay, the lightly loaded gated clock branches came out later than the loaded free
# ones, and two scan chains raced in the shift simulation (runs 031 to 034)
extract_parasitics -ext_model_file $rc_rules(max) -allow_connection_faults
write_spef $build_dir/final/trg.spef
read_spef -corner slow $build_dir/final/trg.spef
write_sdf -corner slow $build_dir/final/trg.sdf
