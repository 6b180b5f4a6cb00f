# slew and load repair on the global routes keeps this share of each limit in hand, percent: detailed
# routing takes crowded nets round the bands, and the closing repair left 204 pins over 1.2 ns at ss in
# run 034 where its rounds that mended them cost setup
set design_slew_margin 20
set design_cap_margin 20

# antenna repair after global routing, with room under the ratio, and rounds of repair and routing
# after detailed routing
set antenna_margin 30
set antenna_rounds 1

# wall time of each detailed routing pass, so that the flow ends within its budget with what is left
set route_time_limit 900
