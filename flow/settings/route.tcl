# antenna repair after global routing, with room under the ratio
set antenna_iterations 5
set antenna_margin 30
