Layout run routing_8
====================

Layout run routing_8 is the layout of release 1.2. ``make signoff
SIGNOFF_FLAGS=--record`` built it in a clean checkout of commit 35e0518 with
its own empty build folder, from synthesis to GDS with eight threads, ran the
whole sign-off (signoff_full_8, SIGNOFF PASS with 29 checks) and then the
project's own checks, and ended with exit status 0 after 117.5 minutes. The
release run, the decks, the hand-off and every record below ran on that same
build afterwards, from the same checkout moved to later commits that change
no stage input.

Against routing_7 the layout differs in the output pads (four IOVDD/IOVSS
pairs among the 18 bus outputs, all on sg13g2_IOPadOut16mA, one pair fewer on
the south row), in the SRAM clocks, which are taken ahead of the registers,
in scan chains regrouped by clock leaf after the tree, and in the hold margins
of the clock-tree and global-route stages (run record Hold padding before
routing).

Synthesis and placement
-----------------------

Synthesis gave 57,782 cells (57,773 in sign-off's count, which leaves out the
pads) against 57,424 for routing_7. Only the drive of the bus pads changed in
the RTL; their input pins load the output registers differently, and the
mapping moved by 0.6%. The floorplan and placement figures::

  floorplan: cells with scan flops 1100541 um2, macros 1720885 um2, side for 53% 2307.3 um, set 2304.0 um
  floorplan: counter bands 498.9 um high, south gap 734.7 um wide
  global place: cells 1100541 um2, rows 3058322 um2, final utilization 0.396, density 0.48
  scan: 10458 flops in 8 chains (1307 to 1308), 2 lockup latches
  spare cells: 672 in 48 groups over 79 tiles, 240 tie cells

Clock trees
-----------

After the tree was built, the clock pins of every SRAM moved six buffer levels
up, and the chains were regrouped::

  clock tree: u_bank0.u_mem clock pins moved 6 buffer levels up, to clknet_3_0_0_u_pad_core_clk_p2c
  scan reorder: 10458 chain flops, 8314 scan inputs reconnected

The routed clock report (own extraction), with the target check's lines on
it::

  core_clk     slow              2.185    2.287    2.459    0.273   10079
  core_clk     fast              0.992    1.031    1.097    0.105   10079
  lane_capture slow              0.565    0.572    0.578    0.013      36
  link_other   slow              1.827    1.920    2.016    0.189     364
  spi_sclk     slow              0.999    1.007    1.017    0.019      75
  target skew_core_clk: limit 0.30 ns, measured 0.273 ns (insertion 2.185 to 2.459 ns at slow): pass
  target insertion_lane_capture: limit 0.60 ns, measured 0.578 ns at slow: pass

The lane capture figure that the target check compares is the branch's
largest insertion at the slow corner, 0.578 ns; its mean is 0.572 ns. In the
capture mode the link registers arrive 0.081 ns after the core registers'
mean and the SPI registers 0.151 ns before it at the slow corner (0.032 and
-0.044 ns at fast), against 0.012 and 0.020 ns in routing_7, and sign-off's
clock and slack checks pass in that mode. The scan-enable tree reaches its
10,458 pins 1.29 to 2.01 ns after the port at slow, with edges of at most
0.31 ns.

Routing and hold repair
-----------------------

Decap cells: 70,460, 860,704 um2. Global routing ended with 1 track over the
adjusted capacity (Metal2), and detailed routing and the ECO left no router
marker. The flow's own figures:

================  ===========  ==========  ============================
Stage             Slow setup   Fast hold   Hold cells, endpoints repaired
================  ===========  ==========  ============================
clock tree        not given    not given   742, 562 below 0.135 ns
global route      +1.009 ns    +0.150 ns   396, 473 below 0.15 ns
detailed route    +0.963 ns    +0.112 ns   none
ECO               +0.963 ns    +0.150 ns   121
================  ===========  ==========  ============================

``make hold-cells`` counts the cells that each stage added by their name
in the stage databases, with their area and power in the virus run of
signoff_full_8, against routing_7 with signoff_full_7::

  stage          added  in_final   area_um2   virus_uW
  clock_tree       764       764     9703.4     400.79
  global_route     421       421     3505.4     113.76
  eco              121       121      887.2       6.97
  total           1306      1306    14096.1     521.53
  share of the virus run's power: 0.355% of 147.1 mW

==============  ==========  ==========
Stage           routing_7   routing_8
==============  ==========  ==========
clock tree      2,056       764
global route    382         421
ECO             103         121
total           2,541       1,306
area            28,444 um2  14,096 um2
virus power     0.64 mW     0.52 mW
==============  ==========  ==========

The stages' own counts of their repair (742 and 396, the instance count
before and after it) differ from the name count by 22 and 25 cells. The name
count is used for both layouts. Sign-off read hold at +0.125 ns at the fast corner
(u_lane_rx0.assembly[3] to the lane SRAM's A_DIN[3]) and setup at +0.948 ns.

Grid ECO
--------

The drop analysis before the grid ECO found 21 hot spots, and the stage
widened whole straps for them; the hot-spot log of the release run lists them
with their drop before and after.

Minutes per stage
-----------------

=====================  =======
Stage                  Minutes
=====================  =======
synthesis to ECO       3.5
drop analysis before   9.5
grid ECO and GDS       0.7
kit fill               6.1
dense fill, Metal2     37.2
dense fill, Metal3-5   5.7, 5.8, 4.6 (beside Metal2)
fill merge and export  0.6
sign-off run           55.1
own checks             4.6
whole run              117.5
=====================  =======

The Metal2 fill pass took 37.2 minutes against 23.9 for routing_7; it ran
beside the other three and beside a CI run of the project on the same machine.

Port slack
----------

``make io-slack`` timed every lane and bus port on the final database with
the parasitics of signoff_full_8, one corner per session, and ``make
flow-vs-signoff`` compared the flow's routed figures with sign-off's. The
func and mbist modes time the 36 lane ports against link_clk and the 17 bus
ports against out_clk, and agree. Shift times the eight scan-ins and
out_data[0] to [7], and capture every port, all against core_clk. The worst
bus output of every mode and corner equals sign-off's own output item.

==========  ======================  ======================  =====================
Group       Setup, slow (ns)        Hold, fast (ns)         Pad to flop (um)
==========  ======================  ======================  =====================
lane0       3.520 (data[2])         0.931 (data[7])         1,204 to 1,955
lane1       4.105 (data[0])         0.844 (frame)           155 to 891
lane2       4.203 (data[1])         0.860 (data[2])         122 to 863
lane3       3.709 (data[7])         0.921 (data[2])         1,148 to 1,955
scan-ins    2.877 (lane1_data[0])   no hold check           1,184 to 2,940
==========  ======================  ======================  =====================

Bus outputs against out_clk in func and mbist:

==============  ======================  ======================
Check           Worst                   Best
==============  ======================  ======================
setup, slow     1.600 (out_data[1])     2.399 (out_data[13])
hold, slow      1.737 (out_data[13])    2.232 (out_data[1])
setup, fast     4.073 (out_data[1])     4.378 (out_data[13])
hold, fast      0.392 (out_data[13])    0.586 (out_data[1])
==============  ======================  ======================

In shift and capture every lane port has at least 28.6 ns of setup and
9.5 ns of hold, and every bus port at least 17.5 ns of setup and 3.29 ns of
hold. The scan-in rows are the paths from a lane pad to the first flop of its
chain, bounded by the 10 ns maximum delay on the scan data pins. Each
session reported 864 drivers without parasitics, which were not looked into;
the figures equal sign-off's where both report the same path.

The flow's routed figures against sign-off, flow minus sign-off in ps::

  func setup: slow +15.1, fast -57.6
  shift setup: slow +104.3, fast -18.1
  capture setup: slow -144.3, fast -102.2
  capture hold: slow -44.9, fast +25.0
  setup at slow: -144.3 (capture) .. +104.3 (shift)
  hold at fast: +25.0 in every mode

The large differences are in shift and capture, whose worst setup paths
carry 17 to 2 ns of slack and differ between the two timers in the path
they pick; in func and mbist, where slack is short, the flow reads slow
setup 15 ps better than sign-off. The flow reads fast hold 25 ps better than
sign-off in every mode, within the 0.05 ns that its margin of 0.15 ns keeps
over the 0.1 ns target. ``make timer-compare`` found the own timer equal to
sign-off on all 24 worst paths::

  timer compare: pass, 24 paths within 10 ps, largest +0.0 ps (shift typ_1p20V_25C setup)
