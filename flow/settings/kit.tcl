# standard cells
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set cell_dir $kit_dir/sky130_fd_sc_hd
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
set cell_gds $cell_dir/gds/sky130_fd_sc_hd.gds
set cell_libs(slow) $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_libs(typical) $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set cell_libs(fast) $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set site unithd

# SRAM macros, typical view only
set sram_dir $kit_dir/sky130_sram_macros
set sram_masters {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
  sky130_sram_1kbyte_1rw1r_32x256_8
}

# cells kept out of synthesis and repair
# scan flops come in only by the swap after the floorplan, and flops with an enable would swap to the
# slow sedfxtp, so synthesis builds enables from a mux and a plain flop
set dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlx*
  sky130_fd_sc_hd__dlr*
}

# physical cells
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}

# extraction rules of the kit
set rc_rules(max) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(min) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# supplies, named as the SRAMs name theirs
set power_net vccd1
set ground_net vssd1
