# kit update, as make kit-update writes it
set kit_update_dir $::env(KIT_UPDATE)
set kit_update_rules(max) $kit_update_dir/rules.openrcx.sky130A.max.calibre
set kit_update_rules(nom) $kit_update_dir/rules.openrcx.sky130A.nom.calibre
set kit_update_rules(min) $kit_update_dir/rules.openrcx.sky130A.min.calibre
set kit_update_layer_rc $kit_update_dir/setRC.tcl
set kit_update_dont_use $kit_update_dir/dont_use.tcl
set cell_libs(slow) $kit_update_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_libs(typical) $kit_update_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set cell_libs(fast) $kit_update_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

# extraction rules of each analysis corner
set eco_corner_rules {slow max fast min}

# the frozen routed database, with its fill
set eco_start final

# banned functions as two allowed gates: the first takes A1, A2 and two of B1, C1, D1, and the second joins
# its output with the third, so that the latest of these symmetric inputs takes the short path. The first
# gate keeps the banned cell's place and its drive, down to first_drive, as far as the sites beside it are
# free: o211a in place of o2111ai_1 grew by a site, and 89 such cells moved in run 034, beyond the frozen
# placement's exceptions. The second gate, a new cell, takes the banned cell's drive, and second_drive at
# least.
set decomposition {
  a2111o  {a211o or2}
  a2111oi {a211o nor2}
  o2111a  {o211a and2}
  o2111ai {o211ai nand2b}
}
set first_drive 1
set second_drive 1

# delay cells as clock delay buffers of at least the same delay at the fast corner (0.05 ns input slew,
# 5 fF load), so that each hold path keeps its margin
set delay_replacement {
  dlygate4sd1_1  {clkdlybuf4s25_1}
  dlygate4sd2_1  {clkdlybuf4s25_1}
  dlygate4sd3_1  {clkdlybuf4s50_1 clkdlybuf4s15_1}
  dlymetal6s2s_1 {clkdlybuf4s15_1}
  dlymetal6s4s_1 {clkdlybuf4s25_1}
  dlymetal6s6s_1 {clkdlybuf4s50_1}
}

# smaller replacements of a delay cell, smallest first: each is kept if the hold slack through the cell
# stays at the margin on the updated wires, else the chain above replaces it; the margin covers the
# difference between this timer and sign-off after the nets are routed again, which reached 0.33 ns
# at an SRAM's write enable in run 021 (0.05 ns here, -0.28 ns at sign-off)
set delay_candidates {buf_1 clkdlybuf4s15_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
# a delay cell whose buffer would grow over a taken site becomes this one, no wider than any delay cell,
# with the buffer ahead of it
set eco_delay_in_place buf_1
set eco_delay_hold_margin 0.35

# new and grown cells look for free sites this many rows up or down and this far along a row, um
set eco_site_rows 6
set eco_site_reach 30.0
# and those that find none there, this many rows and this far
set eco_far_rows 40
set eco_far_reach 200.0

# repair after the replacements, at the margins of the repair behind the clock tree
set eco_hold_margin 0.03
set eco_setup_margin 0.05

# wall time of each detailed routing pass, as in the flow's routing; ECO_ROUTE_TIME_LIMIT shortens it for
# trials on a layout that does not route clean
set eco_route_time_limit 900
if {[info exists ::env(ECO_ROUTE_TIME_LIMIT)]} {
  set eco_route_time_limit $::env(ECO_ROUTE_TIME_LIMIT)
}
set eco_antenna_rounds 2
# rounds of routing again the nets that the router left open
set eco_open_rounds 2
