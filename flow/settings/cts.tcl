# clock tree
# the clock enters at the west edge and reaches sinks 4.7 mm away round the macros; the larger buffers
# and clusters take the tree from 25 levels and 7.1 ns of latency to 23 and 6.5 ns, which cuts the
# derated difference between far branches that hold repair has to pay for
set cts_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_max_skew 0.15
set cts_cluster_size 24

# repair behind the tree; hold is repaired 30 ps beyond zero at the fast corner, because extracted
# wires moved the worst hold path by up to 29 ps against the global-route estimate in the first pass
set setup_margin 0.05
set hold_margin 0.03
