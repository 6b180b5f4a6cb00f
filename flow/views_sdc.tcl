source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(VIEW_THREADS)

set view_dir $::env(VIEW_DIR)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $build_dir/kit/$master.lef
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $build_dir/kit/${master}_TT_1p8V_25C.lib
  }
}
read_db $::env(VIEW_DB)
foreach corner $corners {
  read_spef -corner $corner $view_dir/trg_$corner.spef
}

# the mode's constraints as the block's layout resolves them: the port budgets' reference pins are the
# registers nearest the mean clock arrival over all three corners
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc [file join [file dirname $flow_dir] constraints $mode.sdc]
write_sdc -digits 4 $view_dir/trg_$mode.sdc
