Runs
====

Each run that decided something, with its record. Timing is at the slow
corner (ss_100C_1v60) in the functional mode, hold at the fast corner
(ff_n40C_1v95), both from the flow's own timer on estimated wires. Overflow
is the global router's count of overflowing gcell edges; area is the
standard-cell utilization by the specification's definition.

===== ============================ =========== ========== ========== ======== ========== ======== ======================
run   record                       stage       WNS (ns)   TNS (ns)   hold     overflow   DRC      area
===== ============================ =========== ========== ========== ======== ========== ======== ======================
001   001-first-synthesis          synthesis   0.005 est. 0          -        -          -        0.969 mm2 of cells
002   002-first-floorplan-gate     global rte  -4.364     -10,729    +0.011   174,393    -        56.0% start, 67.9% placed
003   003-placement-density        global rte  +0.585 pl.            -        63,581     -        62.7% placed
004   004-floorplan-check-bad-input check      -          -          -        -          -        -
===== ============================ =========== ========== ========== ======== ========== ======== ======================
