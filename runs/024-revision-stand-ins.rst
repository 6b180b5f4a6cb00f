024 Revision 3 stand-ins and scan chain ends
============================================

Revision 3 of the plan changes the microarchitecture because run 018's layout
overflows global routing on 27,315 gcell edges. Before its RTL is written,
this run tried the revision's items together as stand-ins on the current
netlist, as run 022 did for the directory, and judged them at global route
on three placer seeds. The stand-ins break the function and were never
simulated. They show where the wire goes, and nothing else.

Three patches in ``runs/024/`` apply to commit 8220e5e, in this order, with
``git apply``:

* ``no-lane-compare.patch``, run 022's trial a: the directory without its
  lane compare port.
* ``word-buses.patch``: the register sets as word files of twelve words (280
  bits a set), moved only over 32-bit buses with a word address. Each staged
  file has one read port, shared by the bus read multiplexer and the commit
  copy, which fills the head's committed file one word a cycle. One 32-bit
  held register, with the head and word address beside it, is loaded from the
  committed files and crosses into the core's receive buffer of one set, which
  is then copied into the head's copy one word a cycle. The frame sequencer
  loads the active sets one word a cycle over a 32-bit bus from the copies'
  read port. The storage is the revision's: six staged files, six committed
  files, one held register, one receive buffer, six core copies and two
  active sets.
* ``data-without-reset.patch``, on top of the word buses: the staged files
  lose their reset. The directory's tags, last groups and pass registers, the
  lanes' pipeline registers and the register sets' other files had none
  already, so this moves 1,680 of the design's 25,912 flops to the flop
  without reset.

The scan change is a flow change, committed as fc158cf: each chain starts and
ends on the flops nearest its own ``scan_in`` and ``scan_out`` pins, with its
strip of flops between them, so that neither port path leaves the west edge.
The trials ran ``make grt`` on fc158cf with the patches in and the flow's
thread count at 4, in build folders of their own. ``placer-seed-2.patch`` gives seed 2, and with 3 in place of 2
seed 3. Synthesis ran once a netlist and each seed reused it.

Global route
------------

The overflow by part sums the congestion report's excess demand by the x of
each gcell edge (``flow/overflow.py``): west of the lane zone (x under 1,956
um), the lane zone, and east of it (over 2,795 um). The sums equal the
router's count for the stand-ins and come within 4% of it for the unchanged
netlist. Rows 0 are run 022's, on the same RTL and flow before the scan
change.

===== ============================ ==== ======== ===== ===== ====== ===== ====== ======= ======== ========= ======
trial change                       seed overflow west  lane  east   west  east   placed  WNS (ns) TNS (ns)  hold
                                                       zone         spine spine  density                    (ns)
                                                                    cut   cut
===== ============================ ==== ======== ===== ===== ====== ===== ====== ======= ======== ========= ======
0     run 018's netlist and flow   1    27,315   6,467 1,785 18,660 46.6% 191%   65.1%   -2.305   -1,747    -
0     (run 022)                    2    32,818   7,779 1,790 22,337 -     189%   65.3%   -2.779   -         -
0                                  3    31,867   7,344 1,859 21,406 -     193%   65.1%   -2.226   -         -
s     scan chain ends alone        1    29,624   6,287 1,619 20,806 48.8% 191%   65.0%   -2.689   -2,898    +0.160
s                                  2    31,851   7,140 1,854 22,072 49.3% 195%   65.5%   -2.630   -1,866    +0.162
s                                  3    31,926   7,655 1,893 21,297 45.4% 193%   65.6%   -6.420   -2,058    +0.161
r     stand-ins and scan chain     1    9,593    2,547 1,314 5,732  45.8% 169%   63.9%   -0.935   -77.9     +0.147
r     ends together                2    9,535    2,563 1,166 5,806  42.7% 153%   63.9%   -1.130   -105.5    +0.163
r                                  3    15,840   6,084 1,962 7,794  42.8% 151%   64.0%   -1.795   -1,056    +0.162
===== ============================ ==== ======== ===== ===== ====== ===== ====== ======= ======== ========= ======

WNS and TNS are the global-route figures at ss on global-route parasitics,
hold the worst at ff. Run 022's hold stayed between +0.159 and +0.163 ns.

The floorplan gate's regions and cuts for the stand-ins:

==== ===== ========== ========== ====== ====== ====== ====== ====== ====== ====== ======
seed lane  west near  east near  west   east   west   west   west   east   east   east
     zone  spine      spine      rest   rest   south  spine  north  south  spine  north
==== ===== ========== ========== ====== ====== ====== ====== ====== ====== ====== ======
1    70.2% 62.5%      65.3%      54.5%  63.6%  70.7%  45.8%  68.3%  72.7%  168.6% 102.4%
2    70.1% 61.9%      66.3%      54.5%  63.4%  79.3%  42.7%  75.9%  86.7%  152.5% 104.3%
3    70.1% 61.4%      62.3%      54.7%  64.4%  87.3%  42.8%  94.8%  70.7%  151.1% 113.8%
==== ===== ========== ========== ====== ====== ====== ====== ====== ====== ====== ======

The regions' limits are 62% in the lane zone and near it and 68% elsewhere,
the cuts' 85%. Every unit stayed on its side, and the scan flops and chains
passed.

Synthesis by unit, cells (area in um2):

============================ ================= =================
unit                         run 018's netlist stand-ins
============================ ================= =================
directory                    25,582            20,538
prefetcher                   13,835            13,822
crossbar                     12,372            12,897
lookup                       5,514             5,531
arbiter                      2,852             2,937
fill unit                    1,294             1,226
lanes                        15,841            15,702
row mapper                   6,364             6,256
crossings                    3,773 (73,404)    7,252 (105,133)
APB registers                3,253 (55,498)    3,689 (49,191)
frame sequencer              2,021 (23,229)    811 (14,436)
output packer                1,794             1,677
group walk                   1,606             1,624
row link                     1,121             1,123
lane tags                    1,041             1,065
total                        98,828            96,519
cell area                    1.190 mm2         1.161 mm2
============================ ================= =================

What it shows
-------------

Together the stand-ins cut the overflow to 9,535 to 15,840 gcell edges from
27,315 to 32,818, and placed WNS to -0.935 to -1.795 ns. They do not come
near zero. The west spine's old hot spot is gone: in x 250 to 1,000 um, where
run 022 found the register sets' multiplexers, the overflow falls from 4,246
to 396 to 894, and the global-route guides in run 022's window (x 250 to
1,000 um, y 449 to 750 um) from 2,163 mm to 1,758 to 1,795 mm. The word buses
cost the register sets 16,600 um2 of cells at synthesis, most of it in the
crossings, which now hold the receive buffer and the read ports of the
committed files and the core's copies. The directory without its lane port
saves 0.041 mm2 placed, and the placed density falls from 65.1% to 63.9%.

What remains lies in the 60 um channels between bank macros and in the bands
beyond them. In the west, x 1,000 to 1,500 um carries 1,690 to 4,459 of the
west's 2,547 to 6,084 (1,747 in run 022's trial 0): 411 to 2,631 in the
channel between even banks 0 and 1 (x 1,214 to 1,274 um), 1,135 to 1,629 in
the 16 um north band over those banks, and 40 to 185 in the spine. The router
gives the channel about 20 vertical tracks a gcell, some 170 across it, and
151 nets cross its middle (y 960 um) on met2 and met4 in seed 1, 217 in seed
3. Traced through their buffers, 61 of them are the two banks' port-0 read
data, and the rest the fill beats, the alert staging, port addresses and slot
commands of crossbar side 0. None of side 0's 128 port-0 bank registers lies
in a band (seed 1: y 460 to 908 um), so every port-0 net of the north banks
runs from the spine through the channel and along the north band to its pin.
In the east the same holds for side 1 in the channels at x 3,477 to 3,537 um
(north, 149 of 157 nets at seed 3) and x 3,249 to 3,309 um (south, 88 of
92), and in the spine column between them (the 250 um bin from x 3,250 um
holds 3,387 to 4,531 of the east's 5,732 to 7,794), where the directory's
region lies. Crossbar side 0 holds 90% to 97% of the nets in the west's worst
200 gcell edges, side 1 79% to 89% in the east's and the directory 4% to 12%.
Over every overflowing edge in the east, the directory still holds 46% of the
nets and side 1 35% (seed 1). In the lane zone the lane post select, the walk
passes and side 1's buses share the worst edges.

So the next cause is the crossbars' wiring to the outer ports of the banks:
the port-0 read data, addresses, fill beats and alert staging of both banks of
a side leave the spine through the one channel between them and run along a
band of 16 to 20 um to the pins. The plan puts the port-0 bank registers, the
fill staging and the half-beats' path in the bands, and the layout holds none
of them there. The scan change alone moves the overflow within the seed
spread of the unchanged netlist (29,624 to 31,926 against 27,315 to 32,818).
Its seed 3 places the directory worse (WNS -6.420 ns on the directory's
compare paths), which was not traced.

Scan chain ends
---------------

With the chain ends beside the west edge, the ends stay within 200 um of it
after placement. On the current netlist with seed 1, at the tree stage on
placement estimates at ss, the worst ``scan_out`` slack goes from +1.522 to
+3.739 ns (``scan_out[7]`` +2.491 to +4.345 ns) and the worst ``scan_in``
slack from +1.844 to +3.080 ns. Both orders were then routed on seed 1 with
the flow's own stages. On the routed layouts, extracted at ss, the flow's
timer gives the worst ``scan_out`` slack as +4.423 ns with the old order
(``scan_out[7]`` +4.853 ns) and +5.089 ns with the new, and the worst
``scan_in`` slack as +4.115 and +1.721 ns. Run 018's miss of 8.923 ns, which
sign-off measured on its own overflowing route, did not appear in either, so
what the change gains at sign-off is not measured. A first order that shared
every column of flops among the chains, so that each chain ran the whole
width out along one half of its stripe and back along the other, raised seed
1's overflow to 33,133 and WNS to -5.948 ns on the unchanged netlist, because
its stripes jumped between the spine and the bands across the macros (the
west south band's cut rose from 70.7% to 109.3%), and it was dropped.

Checks
------

The scan shift check (``make scan-shift``) passed all nine chains on the
routed netlist of the new order, seed 1, with the flow's SDF. The floorplan
check's chain test passed on every trial. Sign-off was not run on any trial,
nor the detailed router on the stand-ins, nor any simulation of the
stand-ins, nor the stand-ins one at a time with the scan change. The
interface gives every APB register a reset value of 0, which the staged files
lose in the stand-in without reset, and this was not checked against the
revision.
