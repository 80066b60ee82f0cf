Layout run routing_10
=====================

Layout run routing_10 is the layout of release 1.4. ``make signoff
SIGNOFF_FLAGS=--record`` built it in a clean checkout of commit a35ad11 with
its own empty build folder, from synthesis to GDS with eight threads, ran the
whole sign-off (signoff_full_10) and then the project's own checks. The
release run, the decks, the power loads, the hand-off and every record below
ran on that same build afterwards. Trials of the same commits ran in a build
of their own before it; their figures are marked as trials.

Against routing_9 the core is sized for the specification's 53% from the
gated netlist, the RTL has one clock gate where registers share an enable,
the tree places related gates together and clocks the SRAMs further ahead,
the scan chains keep a gate's leaves together, and the bus's delay chains are
set again from the routed layout in the ECO.

Floorplan
---------

The floorplan stage derives the side from its netlist and checks every pad
row against the ring::

  floorplan: cells with scan flops 980941 um2, macros 1720885 um2, side for 53% 2257.8 um, set 2258.4 um
  floorplan: pad_east 29 pads need 2350 um, the core gives 2379 um between the corners
  floorplan: core 2258.40 x 2256.66 um, die 3019 um, utilization 53.01%
  floorplan: counter bands 453.6 um high, south gap 689.1 um wide

==========================  ======================  ======================
Item                        routing_9               routing_10
==========================  ======================  ======================
core                        2,304.0 x 2,301.0 um    2,258.4 x 2,256.66 um
core area                   5,303,854 um2           5,096,441 um2
utilization at floorplan    50.96%                  53.01%
die                         3,065 um, 9,394,225 um2 3,019 um, 9,114,361 um2
east row pitch              83 um                   81 um
bond pad spacing, east      13 um                   11 um
counter bands               498.9 um                453.6 um
south gap between banks     734.7 um                689.1 um
rows free of macros         3,058,322 um2           2,850,909 um2
placement density target    0.44                    0.46
==========================  ======================  ======================

The die is 279,864 um2 (3.0%) smaller. It is not pad-limited: the east row
needs 2,350 um with 1 um fillers and the ring gives 2,379 um. The macros keep
their places relative to the core edges and channels (lanes west and north
at their pads, banks in the south corners and on the side edges, the monitor
in the northeast keep-out), since each place follows from the data flow and
the pad side of its unit; the 45 um came out of the counter bands, the south
gap and the free logic area. Global routing left four gcell edges five
tracks over their adjusted capacity, which keeps tracks back for pin access,
all with free tracks (routing_9: one edge, one track), and detailed routing
ended with no violation::

  [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (1728.0, 1065.6) (1756.8, 1094.4) um: 77% of what detailed routing can fill; 0.0% of the die is above 100%.

Macro origins in um (lower-left corner) and orientations:

=============  ======================  ======================
Macro          routing_9               routing_10
=============  ======================  ======================
u_bank0        (380.2, 381.8) MX       (380.2, 381.8) MX
u_bank1        (1899.4, 381.8) MX      (1853.8, 381.8) MX
u_bank2        (380.2, 1217.2) R0      (380.2, 1171.8) R0
u_bank3        (1899.4, 1217.2) R0     (1853.8, 1171.8) R0
u_lane0        (380.2, 1636.7) MX      (380.2, 1591.4) MX
u_lane1        (380.2, 2029.9) R0      (380.2, 1984.5) R0
u_lane2        (902.9, 2460.8) R0      (857.3, 2415.4) R0
u_lane3        (1668.5, 2460.8) R0     (1622.9, 2415.4) R0
u_pmon         (2434.1, 2430.5) R0     (2388.5, 2385.2) R0
=============  ======================  ======================

The grid keeps its rules on the new core: TopMetal1 and TopMetal2 straps of
4 um at a 120 um pitch from a quarter pitch in, extra TopMetal1 straps in the
east half and TopMetal2 straps in the north half and over the counter bands,
Metal5 straps over the SRAMs. The grid ECO widened 33 straps through the 14
hot spots (37 straps for 17 spots in routing_9).

Hold cells at their cause
-------------------------

Release 1.3 needed 2,261 hold cells against release 1.2's 1,306. ``make
hold-cause`` charges every hold cell to the worst hold path of the endpoint
that it pads, timed on the database before that stage's repair, and splits
the path's clock term into the tree above the gates, the gates, the subtrees
and the derates that pessimism removal leaves. On routing_9, 1,163 cells
were on copies from one gate's registers into another gate's, with a mean
skew of only +0.010 ns at fast but a clock term of +0.078 ns: the two clocks
parted about 5.4 levels above the gates, and the 5% derates on those levels
were not removed. Release 1.2 had no such term, and its registers' enable
multiplexers also added about 0.07 ns of data delay to each copy. A further
801 cells padded the SRAMs' inputs (hold of 0.34 ns in the fast views), as in
release 1.2 (786). Window entry slot 3 into slot 4, one of the copies, at
fast:

=============================  ===========  ===========
Item                           release 1.2  release 1.3
=============================  ===========  ===========
data path                      0.244 ns     0.145 ns
capture late - launch early    0.186 ns     0.205 ns
pessimism removed              0.154 ns     0.089 ns
clocks part at                 level 10     level 6
hold slack before repair       +0.250 ns    +0.070 ns
=============================  ===========  ===========

The fixes, each judged at the tree and global-route stages on trials of this
floorplan (cells added by the stage's repair):

==================================================  ==========  ============
Trial                                               tree stage  global route
==================================================  ==========  ============
routing_9's flow and RTL on the new floorplan       1,378       956
tree builder's skew limit at 0.1 ns                 1,459       not run
one gate for the 31 window gates on one enable      1,361       707
and gates placed together, chains by gate, counter  973         451
bank read and stage2 on one gate
SRAM tap by arrival, buf_4 trunk                    1,161       589
SRAM tap by arrival, buf_16 trunk                   1,032       605
SRAM trunk climbs until 0.45 ns ahead (kept)        550         416
==================================================  ==========  ============

The skew limit made the tree builder spend more levels and raised the
skew to 0.318 ns at slow. One gate per shared enable removed the copies
between entry slots but moved their cells to the next pipeline stage, since
the window's large subtree is tapped earlier than its neighbours. Placing
gates that copy into each other together (38 of 131 gates joined, at most
eight to a place) and ordering the scan chains by gate before leaf cut the
gate-to-gate cells to 254 at the tree stage and the scan-shift cells from 289
to 26 endpoints. The SRAM inputs then took most of the rest: in the smaller
core the tree runs long from the core_clk pad, and six levels above an SRAM's
leaf lay a net only 0.1 to 0.3 ns ahead of the registers. Choosing the tap by
its arrival alone put the trunk buffer so far from the SRAM that its wire
took back 0.48 ns. The kept method starts at six levels and moves the trunk
up one level at a time while the SRAM's own clock pin is less than 0.45 ns
ahead of its old leaf; the bank SRAMs came out 0.62 to 0.83 ns ahead::

  clock tree: u_bank0.u_mem/A_CLK at 0.623 ns at fast, its old leaf at 1.352 ns
  clock tree: u_bank2.u_mem/A_CLK at 0.524 ns at fast, its old leaf at 1.352 ns

``make hold-cause`` on routing_10 against routing_9, cells per kind over all
stages:

===================  =========  ==========
Kind                 routing_9  routing_10
===================  =========  ==========
gate to other gate   1,163      610
to SRAM              801        250
ungated to ungated   102        122
between clock trees  74         105
ungated to gated     71         23
gated to ungated     41         1
from port, same gate 4          24
total                2,256      1,135
===================  =========  ==========

The remaining gate-to-gate cells are pipeline stages with enables of their
own (window stage 3 into match, merge successor into head, counter bank
stage 1 into stage 2, lane FIFO upper word into its buffer), whose mean
clock term is still +0.079 ns. The window's qualified gate drives 1,544
flops through five levels below it, so the tree taps it one level higher
than the stage 3 gate beside it (five levels above against six), and 103
cells remain on that one pair. By the clock trees of launch and capture (``make hold-trees``, all cells
of the routed database, capture mode's trees):

==============  =========  ==========
Trees           routing_9  routing_10
==============  =========  ==========
core to core    1,435      534
core to link    296        113
core to other   160        116
link to link    311        265
other pairs     59         113
total           2,261      1,141
==============  =========  ==========

The ungated-to-ungated cells are the lane receive side,
where the capture flops run on their early branch by design (0.25 ns
insertion at fast against 0.9 ns for the link tree).

Output bus
----------

The clock tree stage builds each chain from the two delay cells of one
footprint, 6 to 9 cells a bit, from the placement's estimate. On the routed
database the bits reached their pads 0.42 ns apart at slow; the ECO set the
chains again in three rounds::

  eco: bus at its pads from 4.910 to 5.333 ns at slow, median 5.173 ns
  eco: bus at its pads from 5.109 to 5.209 ns at slow, median 5.148 ns
  eco: bus at its pads from 5.104 to 5.183 ns at slow, median 5.134 ns
  eco: bus at its pads from 5.092 to 5.174 ns at slow when routed, median 5.131 ns

The first trial of the ECO added and removed cells by their Liberty delays
alone and swung by up to 0.2 ns from round to round; timing each swap on the
extracted wires before the incremental route settled it.

The bus at the receiver's levels, in the record run's own checks, without
the push-out (the check took it from commit 6305fbb on)::

  func   fast   hold    0.173 ns at out_data[4] (0.425 ns at 50%), pass
  func   slow   setup   0.761 ns at out_data[5] (1.989 ns at 50%), pass

Against routing_9 (+0.246 ns setup at slow, +0.249 ns hold at fast) the
matched bits gain 0.5 ns of setup, but the bus as a whole sits nearer the
hold edge. The common delay of 1.98 ns at slow in the two smaller cells is
about 0.15 ns shorter than release 1.3's three large cells (2.13 ns), and
the median bit, not the latest, now sets the bus's place. Moving the common
delay later by about 0.4 ns would centre the bus between setup and hold at
the receiver; that needs another layout run and was not done.

With the push-out table (``make check-bus-receiver`` in release run
release_5, same layout)::

  func   fast   hold    0.086 ns at out_data[4] (0.425 ns at 50%), pass
  func   slow   setup   0.704 ns at out_data[5] (1.989 ns at 50%), pass
  func   typ    hold    0.332 ns at out_data[4] (0.926 ns at 50%), pass
  func   typ    setup   2.681 ns at out_data[0] (3.455 ns at 50%), pass

The push-out takes 0.087 ns of hold at fast (out_clk pushed, data not) and
0.057 ns of setup at slow. The margins stay positive at every corner, so no
change was made within the pads; the hold margin at fast is small.

Timing, power and supplies
--------------------------

======================================  ======================  ======================
Figure                                  routing_9               routing_10
======================================  ======================  ======================
worst setup, every mode and corner      +0.947 ns               +0.521 ns
worst hold                              +0.129 ns               +0.133 ns
core clock skew, routed (slow)          0.268 ns                0.261 ns
lane capture insertion (slow)           0.574 ns                0.578 ns
hold cells (tree, global route, ECO)    1,021, 935, 305         560, 439, 142
hold cell area                          21,375 um2              11,512 um2
virus power (core, pads)                123.2 mW (63.3, 59.9)   122.4 mW (62.5, 59.9)
static drop at 1.25 x virus power       0.578% VDD, 0.369% VSS  0.518% VDD, 0.394% VSS
current density, worst ratio            0.318 VDD, 0.284 VSS    0.336 VDD, 0.398 VSS
decap                                   70,938 cells            56,246 cells
wire length                             4,268,965 um            4,175,490 um
cell area                               1,148,586 um2           1,139,503 um2
======================================  ======================  ======================

The worst setup path now runs from counter bank 2's stage 2 register to the
frame timer's closing flags (func and mbist, slow), +0.521 ns against the
flow's margin of 0.3 ns; the SRAM reads, which the earlier SRAM clocks help,
are no longer the worst. The grid ECO cleared 14 hot spots (8 on VDD, 6 on
VSS) of the drop analysis before it, with the worst at 7.14 mV on VDD and
5.45 mV on VSS at 1.25 times the virus power (hot-spot log). The smaller
core holds fewer decap cells, in the rows left after placement. The hold
cells of capture-mode paths from core to link registers fell from 296 to 113
(``make hold-trees``).

Not checked
-----------

The bus's common delay was not moved to centre the bus between setup and
hold at the receiver, which would take another layout run. The trials ran in
a build of their own on the same commits and are not kept. The flow's
timing of each ECO round was not compared with sign-off's per bit.
