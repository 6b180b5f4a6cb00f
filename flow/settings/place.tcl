# target density of global placement. The cells take 56% of the free core at the start, and an even
# spread at that density smears the post fetch units along the whole spine, whose east-west tracks then
# overflow; at 0.8 they gather round the lane zone and the global route has a fifth less wire
set density 0.80

# scan chains by clock port: eight on clk, one on pclk
set scan_chains {clk 8 pclk 1}
# height of the serpentine bands that order each chain
set scan_band 20.0
# a chain may not end on the first stage of a synchronizer
set sync_first_stage {*first*}

# cells placed with room beside them, in sites
set padded_cells {u_post_fetch.u_xbar.u_select.*}
set padding 1
