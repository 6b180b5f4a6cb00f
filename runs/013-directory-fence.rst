013 The directory fenced next to the lane zone
==============================================

Run 012 with the directory in a region of its own: the east spine from the
lane zone's boundary for 1,650 um, between 15 um strips along the macro
edges that keep the bank registers beside their pins. The prefetcher and the
side logic took the rest of the east. A first try at 1,350 um stopped in
global placement: the directory's cells alone took 102% of the region's
rows.

Result
------

=============================== ============ ============
item                            run 012      this run
=============================== ============ ============
global-route overflow           47,387       93,865
spine within 300 um, east       80.6%        95.3%
east cut, spine                 1,992 (204%) 2,071 (213%)
placed WNS / TNS (ss)           -3.192       -2.647 / -1,750
after global route, WNS (ss)    -5.372       -6.119
=============================== ============ ============

Diagnosis
---------

Packed to 80% and more, the directory's compares and way encoders could not
be routed in its region, and the setup gain on the lookup's round trip was
0.5 ns, with the global-route timing worse. The fence was taken out again
(commit "Take the directory's fence back into the east region"). The round
trip stays the worst path, and its cause is the directory's size against
the spine, not its placement.
