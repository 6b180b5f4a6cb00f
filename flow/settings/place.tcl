# target density of global placement; the cells take 56% of the free core, so this leaves each region
# a little room over its share for repair and the clock tree
set density 0.62

# scan chains by clock port: eight on clk, one on pclk
set scan_chains {clk 8 pclk 1}
# height of the serpentine bands that order each chain
set scan_band 20.0
# a chain may not end on the first stage of a synchronizer
set sync_first_stage {*first*}
