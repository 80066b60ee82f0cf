Hold padding before routing
===========================

Release 1.1 (layout run routing_7) carried 2,541 hold cells: 2,056 from the
clock-tree stage, 382 from global routing and 103 from the routed-database
ECO (``make hold-cells`` on routing_7 and signoff_full_7), 28,444 um2 and
0.64 mW of the virus run. Only the ECO's cells had been studied. The
clock-tree and global-route stages now write the endpoints that their hold
repair finds below its margin, by kind, with the library's hold requirement,
the clock skew and the data slew (``reports/hold_clock_tree_before.txt`` and
``hold_global_route_before.txt``), and time the same endpoints again after the
repair, with the cells that it put on each path.

Endpoints of routing_7
----------------------

The clock-tree and global-route stages of routing_7 were run again from its
placed database (commit 84fa3f5 with the endpoint reports added). They
repaired the same counts as in routing_7 (2,040 and 330 cells by the stages'
own count). Times in ns at the fast corner; skew is the capture clock minus
the launch clock.

=========================  =========  ===========  ==============  ===============  =====
Kind, clock-tree stage     Endpoints  Worst slack  Hold required   Skew             Cells
=========================  =========  ===========  ==============  ===============  =====
scan data (SCD)            833        -0.031       -0.117..-0.085  +0.123..+0.296   854
lane SRAM BIST pins        214        -0.234       0.112..0.351    +0.057..+0.089   413
bank SRAM BIST pins        296        -0.058       0.300..0.380    -0.191..-0.131   410
lane SRAM write data       118        -0.208       0.288..0.366    -0.001..+0.045   208
functional data (D)        90         -0.428       -0.198..-0.087  +0.171..+0.773   160
lane SRAM address          39         -0.200       0.262..0.373    +0.015..+0.105   52
output ports               14         -0.286       0               none             38
lane SRAM enables          2          0.138        0.205           +0.031           2
=========================  =========  ===========  ==============  ===============  =====

Global routing then found 385 endpoints below 0.15 ns, 263 of them scan data.

Three causes stand out. Neighbours on a scan chain sat on clock leaves up to
0.3 ns apart: the chains were stitched by location after the first global
placement, before the tree existed, so a chain crossed from leaf to leaf at
almost every flop. The SRAMs' fast views ask 0.26 to 0.39 ns of hold at their
address, data and BIST pins, while the tree clocked the lane SRAMs at the same
time as the registers that drive them. The functional data endpoints are
mostly paths from the lane receivers, whose capture flops hang on the short
capture branch (design review R8) and launch up to 0.8 ns ahead of the
registers that they feed at the fast corner. That skew is the branch's
purpose, so its hold cells stay.

Timers against sign-off
-----------------------

Each stage's timer was compared with sign-off endpoint by endpoint. The
clock-tree and global-route databases of routing_7 were timed at the fast
corner alone with the parasitics of their stage (placement estimate, and a
fresh global route), the routed database with the flow's extraction, and the
final database with the SPEF of signoff_full_7, which equals sign-off's timer
(timer correlation record). Every endpoint below 0.3 ns in both whose path has
the same pins in both was compared (``make hold-endpoints`` with
HOLD_PARASITICS and HOLD_LIST_MARGIN).

==============================  =========  =========  =======  =======
Stage timer, less sign-off      Endpoints  Median     1%       Worst
==============================  =========  =========  =======  =======
clock tree, placement estimate  45,931     +0.005     +0.036   +0.080
global route                    46,470     +0.005     +0.035   +0.106
routed, flow extraction         46,539     +0.007     +0.031   +0.058
==============================  =========  =========  =======  =======

All three read hold slightly better than sign-off. To leave at least 0.1 ns
at sign-off, a stage must repair to 0.1 ns plus its error. The clock-tree
stage repairs to 0.135 ns, which covers 99% of its endpoints; the rest is left
to the later stages. Global routing and the ECO repair to 0.15 ns, which
covers all but the worst routed endpoints; routing_7 read +0.117 ns at
sign-off with that margin. The stages before had repaired to 0.15 ns, the
same as the routed stage, without a derivation.

A first trial that only moved work between the stages (margins 0.1, 0.135
and 0.15 ns, no other change) added 1,257, 716 and 458 cells: the later stages
took up what the first left, at a higher cost on the routed database.

Fixes
-----

* The SRAM clock pins are moved up the tree after it is built (specification,
  Clocks). A single buf_16 hung on the upper net beside the SRAM drew that
  net's wire out to the SRAM and delayed a whole subtree by 0.13 ns; one beside
  the tapped buffer slowed the SRAM's clock edge, which raised its hold
  requirement to 0.51 ns; a buf_16 pair loaded the nets near the root and
  delayed every register by 0.09 ns, raising the core skew from 0.18 to
  0.25 ns at the slow corner. A buf_4 beside the tapped buffer and a buf_16 at
  the SRAM, six levels up, cost 0.006 ns of skew at the clock-tree stage
  (0.188 against 0.182 ns at the slow corner).
* The scan chains are regrouped by clock leaf after the tree (specification,
  Scan). 8,314 of the 10,458 scan inputs were reconnected. At the clock-tree
  stage the scan-data endpoints below the margin fell from 605 to 101.
* Bounding the tree's skew (-max_skew 0.1 ns) was tried and dropped: it
  balanced the SRAMs with the registers, the clock-tree stage added 2,303
  cells, and the lane capture branch came to 0.61 ns at that stage.

Trial build
-----------

The whole flow to the ECO stage ran with the fixes on a trial build of the
release 1.2 sources (the pad changes included):

==============  ==================  ===============
Stage           routing_7           Trial
==============  ==================  ===============
clock tree      2,056               742
global route    382                 396
ECO             103                 121
routed setup    +0.815 ns (flow)    +0.963 ns (flow)
core skew       0.255 ns            0.273 ns
==============  ==================  ===============

The routed setup is the flow's own slow-corner figure after the ECO; the core
skew is the routed clock report's at the slow corner, against the 0.3 ns
target. In the trial the clock-tree stage's endpoints were 101 scan data, 138
lane BIST, 93 lane write data, 74 bank BIST, 23 lane address, 123 functional
data (84 of them launched in the lane receivers, 0.12 to 0.81 ns ahead of
their capture) and 10 output ports.

Release layout
--------------

Layout run routing_8 repeated the trial exactly (742, 396 and 121 cells by
the stages' own count). ``make hold-cells`` counts by name in the stage
databases, with the power of the virus run:

==============  =====================  =====================
Stage           routing_7              routing_8
==============  =====================  =====================
clock tree      2,056                  764
global route    382                    421
ECO             103                    121
total           2,541                  1,306
area            28,444 um2             14,096 um2
virus power     0.639 mW (0.39%)       0.522 mW (0.36%)
==============  =====================  =====================

Sign-off (signoff_full_8) read hold at +0.125 ns and setup at +0.948 ns;
routing_7 read +0.117 and +0.800 ns. The worst hold endpoint is the lane
SRAM's write data (u_lane_rx0.assembly[3] to u_lane0.u_mem/A_DIN[3]).

Not changed
-----------

* The output ports' hold (28 cells in the trial) is repaired in sessions
  with both corners loaded, where the forwarded clock's latency mixes the
  corners. A session with the fast corner alone read those endpoints 0.046 ns
  better after the repair, so part of these cells is not needed. They were left.
* Bank SRAM BIST pins still take about 100 cells at the clock-tree stage and
  125 at global routing: the collar flops stand next to the SRAM and their
  data path is a few tens of ps, against 0.28 to 0.39 ns of hold.
