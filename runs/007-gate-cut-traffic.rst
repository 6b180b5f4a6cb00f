007 Floorplan gate with the cuts as the plan counts them
========================================================

The full flow on the RTL of the moment (99,000 cells with the synthesis
margin, 22,272 flops), placed at 0.8, global-routed with 30% of met1 and
20% of met2 to met4 held back, and the nets that cross each cut traced back
through repair's buffers to the units that drive and read them.

Result
------

=================================== ============================================
figure                              value
=================================== ============================================
outline                             die 4,711.78 by 1,177.76 um (5.55 mm2), core
                                    4,681.42 by 1,166.88 um
utilization at the start / placed   56.1% / 62.9%
placed WNS / TNS (ss), hold (ff)    +0.810 / 0 ns, +0.161 ns
global-route WNS / TNS (ss)         -1.468 / -68.1 ns
global-route overflow               117,673 gcell edges
met use (global route)              met1 71%, met2 65%, met3 85%, met4 53%
met3 at the west / east cut         704 / 719 wires on 475 tracks (148% / 151%)
zones                               lane zone 72.0%, spines 68.6% and 67.5%,
                                    bands 30 to 40%
=================================== ============================================

Wires on met3 across each cut, by the unit that drives them:

======================= ======== =============================================
cut                     wires    largest groups
======================= ======== =============================================
west, x = 1,956 um      704      ``u_dir`` 153 (142 inside the directory),
                                 ``u_row_mapper`` 102 (69 inside it),
                                 ``u_prefetch`` 69, window and post select 61,
                                 fill to the west side 34, frame sequencer 26
east, x = 2,756 um      719      window and post select 206 (163 inside it),
                                 lanes 150 (130 inside them), lane tag to lanes
                                 96, fill 45, directory 38
======================= ======== =============================================

Diagnosis
---------

More than half of the wires across each cut are nets inside one unit that
the placer laid across the cut. The lane zone (750 um wide) holds the lanes,
the window and post select, the row mapper, the arbiter, the packer and the
lane tag, about 0.47 mm2 of cells at synthesis and 0.55 mm2 after scan and
repair, which fills it to 72% before the tree. The placer spreads the rest
of those units into the spine on both sides, and the directory, which is as
large as the eight lanes together, lies across the west cut. The plan's
count of about 300 wires a cut assumed every unit inside its zone.

Holding the lane units to the lane zone by a placement region was tried in
run 003 and raised the overflow, because the zone was then too full. The
lane zone needs room for its units at about 60% (about 0.9 mm2, against
0.78 mm2 now), or fewer units, before the cuts can meet the plan's count.

Not checked
-----------

Detailed routing, timing on extracted parasitics and the equivalence proof
are in run 008.
