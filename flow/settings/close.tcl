# timing closure on the routed database: setup is repaired to this margin at ss and hold to this margin
# at ff, on parasitics extracted with the kit's largest capacitance; hold keeps the margin of the repair
# behind the tree, because sign-off reads the fast corner with the smallest
set close_setup_margin 0.05
set close_hold_margin 0.03
# share of each slew and load limit kept in hand where the repair mends them, percent: sign-off's
# extraction read one SRAM output 2% over its limit where the flow's read it under (run 035, trial t4)
set close_limit_margin 10

# wall time of all detailed routing in the repair together
set close_route_time_limit 1800

# the clock port's own buffer, beside the port
set close_port_buffer sky130_fd_sc_hd__clkbuf_16
set close_port_reach 1500.0

# an SRAM clock pin farther than this from its leaf's buffer, um, gets a buffer of its own
set close_clock_pin_reach 300.0
set close_clock_pin_buffer sky130_fd_sc_hd__clkbuf_8

# cells made into another of the same footprint before the repair: from, to
set close_cell_swap {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}

# pins within these shares of their slew and load limits after the repair, percent, are mended: an SRAM
# output gets this buffer this far in front of the pin, um, beyond the keep-out, and up to this many far
# loads of a net get this repeater halfway from the driver; the check reads the worst rows of each kind
set close_mend_buffer sky130_fd_sc_hd__buf_6
set close_mend_repeater sky130_fd_sc_hd__buf_8
set close_mend_offset 12.0
set close_mend_margins {slew 15 capacitance 5}
set close_mend_rows 2000
set close_mend_loads 4
# a repeater can leave the next stretch near the limit, which the next pass takes halfway again
set close_mend_passes 2
