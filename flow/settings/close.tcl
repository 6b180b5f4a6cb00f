# timing closure on the routed database: setup is repaired to this margin at ss and hold to this margin
# at ff, on parasitics extracted with the kit's largest capacitance; hold keeps the margin of the repair
# behind the tree, because sign-off reads the fast corner with the smallest
set close_setup_margin 0.05
set close_hold_margin 0.03

# wall time of all detailed routing in the repair together
set close_route_time_limit 1800

# the clock port's own buffer, beside the port
set close_port_buffer sky130_fd_sc_hd__clkbuf_16

# cells made into another of the same footprint before the repair: from, to
set close_cell_swap {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}
