source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(VIEW_THREADS)

set view_dir $::env(VIEW_DIR)
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $build_dir/kit/$master.lef
}
read_db $::env(VIEW_DB)

# abstract for the top's router
# shapes are kept as drawn within 20 um of the edge, where the top's wires reach the pins, and every layer
# is closed beyond that
write_abstract_lef $view_dir/trg.lef -edge_detail 20

# netlist with supply connections, for the top's LVS
write_verilog -include_pwr_gnd $view_dir/trg.pg.v
