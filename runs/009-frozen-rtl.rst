009 Frozen RTL through routing
==============================

The RTL of the freeze (commit 4c6d972) taken through the whole flow with run
007's settings: synthesis with 1.0 ns of margin, the outline derived at 56%
and then fixed, placement at 0.8, the clock tree, routing and the GDS. Since
run 008 the RTL stages fill writes beside the banks (the arbiter's command to
each side fell from 237 to 55 wires, and the fill unit's bus to the arbiter
from 384 to 29), carries each tile's state with its pass, pipelines the
prefetch walk, and holds a set transfer while its head's set is copied.

Result
------

===================================== ==========================================
figure                                value
===================================== ==========================================
synthesized cells / flip-flops        102,848 / 23,515
outline                               die 4,750.42 by 1,188.64 um (5.647 mm2),
                                      core 4,720.06 by 1,177.76 um
utilization at the start / placed     56.0% / 62.2%
placed WNS / TNS (ss), hold (ff)      +0.754 / 0 ns, +0.162 ns
after the tree, WNS (ss) / hold (ff)  +0.754 / +0.009 ns
global-route overflow                 104,808 gcell edges (117,673 in run 007)
met3 at the west / east cut           816 / 555 wires on 491 tracks
routed, WNS / TNS (ss)                -0.641 / -3.17 ns (run 008: -0.872 / -155)
routed, hold (ff)                     -0.023 ns
router violations                     123,175 (run 008: 178,313)
antenna violations                    853 nets
===================================== ==========================================

Diagnosis
---------

The RTL changes took the routed TNS from -155 to -3.2 ns and the router
violations down by 31%, but the floorplan gate still fails by about the same
overflow. The hot spots stay where run 007 found them: the lane zone is 72%
full, so the lanes, the window select and the directory spread across its
cuts, and the spine beside it carries about 800 met3 wires on 491 tracks.
The three attempts on this floorplan (placement density and bands in run 003,
a larger outline as a trial in run 006, and the narrower buses across the
cuts here) each cut the overflow, and none cleared it. The remaining fix is a
change to the plan: more room for the lane zone's units or more east-west
tracks beside it. That needs a review of the plan and is left open.

Not checked here
----------------

Sign-off timing on extracted parasitics, DRC, LVS, IR drop and equivalence
are in the sign-off run of this database.
