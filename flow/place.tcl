source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/scan.tcl
load_stage grid

# first placement, by wire length alone, to give the chains their order
global_placement -density $density -skip_io
scan_stitch $scan_chains $scan_band $sync_first_stage

# trees for the reset, the scan enable and other wide nets before placement looks at timing
estimate_parasitics -placement
repair_design

# placement with timing in view; the placer's own room for routes raised the density to 0.99 in the
# crowded places and made the overflow worse, so it is left out
global_placement -density $density -timing_driven -skip_routability -incremental
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 $tie_cell/HI
repair_tie_fanout -separation 5 $tie_cell/LO
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
