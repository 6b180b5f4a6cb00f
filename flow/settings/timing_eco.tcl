# timing ECO on sign-off's extraction of the closed layout: setup repaired to this margin at ss and hold
# to this margin at ff, as behind the tree
set timing_eco_setup_margin 0.05
set timing_eco_hold_margin 0.03
# register clock pins over this slew at ss, ns, get a larger leaf buffer: run 039's one leaf over 150 ps
# at tt read 0.239 ns at ss
set timing_eco_clock_slew 0.215

# new and grown cells look for free sites this many rows up or down and this far along a row, um, and
# those that find none there this many rows and this far
set timing_eco_site_rows 6
set timing_eco_site_reach 30.0
set timing_eco_far_rows 40
set timing_eco_far_reach 200.0

# rounds of antenna repair and of routing again the nets that the router left open
set timing_eco_antenna_rounds 2
set timing_eco_open_rounds 2
