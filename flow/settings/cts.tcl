# clock tree
# skew is bounded so that the port registers stay near the mean arrival that the port budgets count from
set cts_max_skew 0.25
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# repair behind the tree
set setup_margin 0.05
set hold_margin 0.05
