Runs
====

Each run that decided something, with its record. Timing is at the slow
corner (ss_100C_1v60) in the functional mode and hold at the fast corner
(ff_n40C_1v95), both from the flow's own timer: placed figures on placement
estimates, global-route figures on global-route wires. Overflow is the
global router's count of overflowing gcell edges, DRC the detailed router's
violations, and area the standard-cell utilization by the specification's
definition.

===== ================================= ============ ========== ========= ======== ========= ========= ====================
run   record                            stage        WNS (ns)   TNS (ns)  hold     overflow  DRC       area
===== ================================= ============ ========== ========= ======== ========= ========= ====================
001   001-first-synthesis               synthesis    +0.005     0         -        -         -         0.969 mm2 of cells
002   002-first-floorplan-gate          placed       -2.057     -4,698    +0.064   174,393   -         56.0% start, 67.9%
003   003-placement-density             placed       +0.585     0         -        63,581    -         62.7%
004   004-floorplan-check-bad-input     check        -          -         -        -         -         -
005   005-first-route                   routed       -0.660     -46.6     +0.035   100,252   133,226   65.9%
006   006-larger-outline                placed       +0.866     0         +0.156   51,578    -         45.1% start, 50.3%
007   007-gate-cut-traffic              placed       +0.810     0         +0.161   117,673   -         56.1% start, 62.9%
008   008-route-scan-equivalence        routed       -0.872     -155.0    +0.016   117,673   178,313   62.9% placed
009   009-frozen-rtl                    routed       -0.641     -3.17     -0.023   104,808   123,175   56.0% start, 62.2%
010   010-first-signoff                 sign-off     -0.559     -2.07     +0.006   104,808   123,175   1.456 mm2 of cells
011   011-fenced-floorplan              placed       -1.108     -451      +0.160   57,651    -         58.0% start, 67.4%
012   012-narrow-links                  placed       -3.192     -1,278    +0.158   47,387    -         60.0% start
013   013-directory-fence               placed       -2.647     -1,750    +0.161   93,865    -         60.0% start
014   014-routed-trial                  routed       -6.242     -9,000    -0.432   47,387    90,975    1.636 mm2 of cells
015   015-signoff                       sign-off     -10.309    -12,060   -0.443   52,954    121,025   1.640 mm2 of cells
016   016-clock-tree                    tree         +0.653     0         +0.047   -         -         run 010's placement
017   017-wire-price-and-slew           placed       -0.656     -22.2     +0.159   27,315    -         61.3% start, 65.1%
018   018-signoff                       sign-off     -8.236     -5,204    +0.028   27,315    32,406    1.565 mm2 of cells
019   019-directory-sets-and-scan-order placed       -1.987     -932      +0.161   121,315   -         65.5% placed
020   020-clock-root                    sign-off     -9.353     -8,773    +0.015   27,315    49,594    1.560 mm2 of cells
021   021-eco-and-release               ECO sign-off -5.613     -6,156    +0.016   -         21,865    1.568 mm2 of cells
022   022-directory-stand-ins           global route -1.254     -1,244    +0.163   15,707    -         63.2% placed
023   023-clean-signoff                 sign-off     -8.236     -5,204    +0.028   27,315    32,406    1.565 mm2 of cells
024   024-revision-stand-ins            global route -0.935     -77.9     +0.147   9,593     -         63.9% placed
025   025-revision-layout-trials        global route -2.035     -10.9     +0.160   13,224    -         64.7% placed
026   026-port0-placement               global route -3.170     -330.9    +0.098   40,834    -         65.0% placed
027   027-revision-routed               routed       -5.176     -17.5     +0.020   -         0         1.545 mm2 of cells
028   028-integration                   routed       -5.176     -17.5     +0.020   10,821    0         65.0% placed
029   029-revision-signoff              sign-off     -3.830     -33.9     +0.045   10,821    0         1.508 mm2 of cells
030   030-sram-output-buffers           closed       -0.139     -0.43     +0.037   -         0         trial h1
031   031-signoff-regions               sign-off     -0.267     -2.00     +0.075   10,471    0         1.506 mm2 of cells
032   032-closing-repair                sign-off     -0.100     -0.10     +0.040   -         0         trial c5
033   033-signoff-closed                sign-off     -0.100     -0.10     +0.040   10,471    0         stopped
034   034-signoff                       sign-off     +0.009     0         +0.076   10,471    0         1.508 mm2 of cells
035   035-electrical-and-reset-trials   sign-off     -0.034     -0.07     +0.044   -         0         trial t4
036   036-signoff                       sign-off     -0.039     -0.09     +0.044   6,126     0         1.504 mm2 of cells
037   037-clock-tree-and-limit-trials   sign-off     +0.129     0         +0.051   -         0         trial k9
038   038-signoff                       sign-off     +0.129     0         +0.051   6,126     0         1.514 mm2 of cells
039   039-timing-eco-trials             sign-off     +0.008     0         +0.084   -         0         trial e3
040   040-signoff                       sign-off     +0.008     0         +0.084   11,949    0         1.524 mm2 of cells
041   041-throughput-and-sweeps         bench        -          -         -        -         -         -
===== ================================= ============ ========== ========= ======== ========= ========= ====================

Run 010's, run 015's, run 018's, run 020's, run 021's, run 023's, 029's, 031's,
032's, 033's, 034's, 035's, 036's, 037's, 038's, 039's and 040's timing is sign-off's, on extracted parasitics at every corner; run 015's hold is at
ss, where the fill inputs miss most, and the later runs' at ff (run 020
misses hold by 2 ps at tt). Run 021's row is the kit update ECO on run 018's
frozen layout, with the updated rules. Run 023 is runs 018 and 021 again from
a clean checkout, with the same figures. Run 030's row is its trial h1 after
the closing stage, the repair on the routed database, on extracted parasitics;
run 031's layout is the one before the closing stage, and run 032's row is
its trial c5 (hold by the flow's extraction). Run 035's row is its trial t4, and run 037's its trial k9, whose layout run 038 rebuilt. Run 039's row is its trial e3, whose layout run 040 rebuilt. Run 041 ran testbenches only.
Run 017's row is its trial c, whose settings the flow kept, run 019's
its trial a and run 022's its trial a, a stand-in directory without its
lane compare port (none of the trials of either run was kept). Run 024's row
is Revision 3's stand-ins together with the scan chain ends on placer seed 1
(seeds 2 and 3 gave 9,535 and 15,840), and only the scan chain ends were
kept. Run 025's row is its trial g, the revision's RTL with the
flow that it kept (25 um bands, regional reset stages); its trials on the
same RTL gave 11,323 to 24,667. Run 026's row is the port-0 logic of each
bank placed at its own channel on placer seed 1 (seeds 2 and 3 gave 20,552
and 25,690, against 13,224, 14,723 and 17,288 unchanged), which the flow
did not keep. Run 027's row is its trial c, the revision routed with the
SRAM clock pins on register leaves; its DRC column is the router's
violations. Run 003's row is its best setting (density 0.8, global route
with 20% held back on every
layer). Run 006 is a trial outside the specification.
