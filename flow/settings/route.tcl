# antenna repair after global routing, with room under the ratio, and rounds of repair and routing
# after detailed routing
set antenna_margin 30
set antenna_rounds 1

# wall time of each detailed routing pass, so that the flow ends within its budget with what is left
set route_time_limit 900
