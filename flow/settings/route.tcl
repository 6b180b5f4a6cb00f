# antenna repair after global routing, with room under the ratio, and rounds of repair and routing
# after detailed routing
set antenna_margin 30
set antenna_rounds 3
