source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/scan.tcl
load_stage grid

# the lane post select fans the window out to every lane; room between its cells spreads its wires
set_placement_padding -instances [get_cells $padded_cells] -right $padding

# first placement, by wire length alone, to give the chains their order
global_placement -density $density -skip_io
scan_stitch $scan_chains $scan_band $sync_first_stage

# a buffer at each port, so that neighbors see one known load and drive no long wire into the logic
buffer_ports -inputs -outputs

# trees for the reset, the scan enable and other wide nets before placement looks at timing
estimate_parasitics -placement
repair_design
fence_new_cells

# placement again with the buffers in their regions and the nets weighted by timing; the placer's own
# buffering is kept off, because its buffers belong to no region and piled up in the open strips (19%
# overflow), and so is its room for routes, which raised the density to 0.99 in the crowded places
global_placement -density $density -timing_driven -keep_resize_below_overflow 0 -skip_routability -incremental
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 $tie_cell/HI
repair_tie_fanout -separation 5 $tie_cell/LO
fence_new_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup
fence_new_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
