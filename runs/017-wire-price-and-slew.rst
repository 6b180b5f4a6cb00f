017 Wire price in synthesis and the data slew limit
===================================================

Run 015 placed 1.53 mm2 of cells (67.7% of the area free of macros and
keep-outs) and its global route overflowed on 52,954 gcell edges. Two causes
that the earlier runs had not taken up showed in its placement log and
netlist.

- Placement repair added 11,614 buffers for slew and 1,036 for capacitance,
  0.12 mm2 together, most of the 12.7% that placement added to the scan
  netlist. The constraints held every pin to 0.75 ns, half the cells' own
  limit of 1.5 ns at the slow corner.
- Synthesis took no account of wire. The directory's compare arrays, the
  lane post select and the side buses read wide words at many places.

Each change below was tried alone and together, from synthesis to the
floorplan gate, on the trial placements of the flow at commit 21faabc
(``make grt`` in a build folder of its own). Cells are those of synthesis,
the other figures the floorplan check's: the global router's overflowing gcell edges, the placed density by
the specification's definition, the region densities, the east spine's cut,
and the placed WNS and TNS at ss on placement estimates.

===== ============================== ========== ======== ====== ========= ========= ========= ========== ======== ========
trial change                         cells      overflow placed lane zone east near east rest east spine WNS (ns) TNS (ns)
                                                                                              cut
===== ============================== ========== ======== ====== ========= ========= ========= ========== ======== ========
015   run 015, for comparison        108,267    52,954   67.7%  71.7%     77.4%     74.6%     203%       -2.281   -1,230
a     slew limit 1.2 ns              107,243    53,289   64.2%  68.7%     71.5%     70.5%     211%       -0.377   -2.3
b     wire price 0.5                 99,105     36,858   68.3%  72.7%     77.1%     74.8%     207%       -1.149   -551
c     a and b                        98,840     27,315   65.1%  69.9%     75.3%     70.6%     191%       -0.656   -22.2
d     c, prefetcher's walk west, its 98,840     38,828   65.6%  64.2%     62.4%     61.7%     79%        -0.248   -3.0
      queues in the lane zone
e     c, prefetcher's walk west      98,840     41,803   65.4%  59.9%     64.3%     67.8%     161%       -0.526   -13.3
f     c, placement density 0.7       98,840     28,053   65.6%  70.1%     74.2%     71.9%     203%       -0.948   -340
g     f, directory cells padded      98,840     34,902   65.1%  69.8%     79.3%     69.8%     202%       -1.317   -914
h     c, wire price 1                98,788     34,089   66.2%  71.2%     78.1%     71.7%     193%       -0.018   -0.03
i     c, wire price 2                99,982     38,762   66.3%  71.6%     76.8%     71.3%     190%       -0.979   -674
===== ============================== ========== ======== ====== ========= ========= ========= ========== ======== ========

The slew limit alone took 0.08 mm2 off the placement and most of its setup
miss, but not the overflow. The wire price alone took 9% of the cells and a
third of the overflow, for 0.7% more area with the macros (trial c: 2.6% more
cell area). Together they halved the overflow. Higher prices gave more
overflow than 0.5 in these single placements.

Trials d and e moved the prefetcher's row walk, its tile pass and its walk
register into the west region, where the row link comes from. The east
region fell to 62% and the east spine's cut passed at 79%, but the walk's
cells then gathered at the west boundary (79% in the west spine within
300 um of it), its cut rose to 142%, and the overflow grew by 40%. The east
spine overflowed even at 62%: its congestion is the directory's own wiring
(12,994 nets and 21% of the global-route wire in trial c, in 23% of the cell
area), not the traffic across the boundary. Spreading the cells (f) or
padding the directory's (g) did not help either.

Trial c's settings were kept: the constraints hold data pins to 1.2 ns, a
fifth under the cells' own limit, which leaves room for the kit update's
added capacitance, and the flow's copy of the SRAM views holds their address
and mask pins to 0.75 ns in place of the view's 0.04 ns. Synthesis prices
wire at 0.5. Run 018 takes them through the whole flow and sign-off.

Trial c's settings were placed again with two other seeds of the global
placer (``-random_seed`` 2 and 3): the overflow came to 29,719 and 34,466
gcell edges, placed WNS to -0.709 and -0.364 ns, at 65.3% and 65.7%. The
seed moves the overflow by about 12%, so the difference between prices of
0.5 and 1 is within the spread, while every draw of trial c stays far under
run 015's 52,954. The other trials were placed with one seed only.

Not tried here: an RTL change of the directory, whose area (0.34 mm2) and
wiring the east region cannot hold at its limit.
