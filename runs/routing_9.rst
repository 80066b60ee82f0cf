Layout run routing_9
====================

Layout run routing_9 is the layout of release 1.3. ``make signoff
SIGNOFF_FLAGS=--record`` built it in a clean checkout of commit b6abd94 with
its own empty build folder, from synthesis to GDS with eight threads, ran the
whole sign-off (signoff_full_9, SIGNOFF PASS with 29 checks) and then the project's own
checks, and ended with exit status 0 after 117.8 minutes. The
release run, the decks, the power loads, the hand-off and every record below
ran on that same build afterwards, from the same checkout moved to later
commits that change no stage input.

Against routing_8 the RTL has 165 clock gates (run record Clock gating) and
out_clk on the 30 mA pad cell. The flow places each gate at the middle of its
flops before the tree, builds the tree without buf_2, keeps the SRAM clock
taps within the fanout limit and below the link tree's isolation buffer,
places the bus's launch registers at their pads, puts a delay chain in front
of every bus pad, and leaves the bus out of its hold repair (run record I/O
supplies and output switching).

Synthesis and placement
-----------------------

Synthesis gave 43,376 cells (43,367 in sign-off's count) against
57,782 for routing_8, with the same 10,458 registers. The gated registers
lost their enable multiplexers, and the cell area fell from 1,100,541 to
981,803 um2 with scan flops::

  floorplan: cells with scan flops 981803 um2, macros 1720885 um2, side for 53% 2258.2 um, set 2304.0 um
  global place: cells 981803 um2, rows 3058322 um2, final utilization 0.353, density 0.44
  scan: chain 0 from lane0_data[0] to out_data[0], 1308 flops

The core keeps the outline of the RTL freeze (2,304 um), so the floorplan
starts at 50.96% utilization against 53.20% for routing_8. The eight chains
hold 1,307 to 1,308 flops.

Clock trees
-----------

Each of the 165 clock gates was moved to the middle of its flops before the
tree was built; the placer had put them by their enable logic, 170 um from
their flops on average. After the tree, the SRAM clock taps moved up the
tree as in routing_8, the lane SRAMs' write clocks five levels, up to the
link tree's isolation buffer. The routed clock report (own extraction), with
the target check's lines::

  core_clk     slow              1.976    2.129    2.243    0.268   10079
  core_clk     fast              0.865    0.924    0.971    0.106   10079
  lane_capture slow              0.557    0.568    0.574    0.017      36
  link_other   slow              1.459    1.618    1.744    0.285     364
  spi_sclk     slow              1.248    1.266    1.292    0.043      75
  target skew_core_clk: limit 0.30 ns, measured 0.268 ns (insertion 1.976 to 2.243 ns at slow): pass
  target insertion_lane_capture: limit 0.60 ns, measured 0.574 ns at slow: pass

Core skew came out 0.268 ns routed (0.173 ns after the tree). Two earlier
trials of the same RTL missed the 0.3 ns target: with the gates where the
placer left them, 0.337 ns, and with buf_2 in the tree, 0.311 ns, where the
32 flops behind one lane FIFO's read gate were reached through two buf_2
stages and came 0.05 ns after every other register. The tree now takes
buf_4, buf_8 and buf_16 only. The tree builder's own skew options did not
help (``tools/README.rst``).

Output bus
----------

The 17 launch registers and their scan-out muxes were moved to the core edge
facing their pads, and each bit got a chain of three to five delay cells
(sg13g2_dlygate4sd3_1, with one sg13g2_dlygate4sd1_1 where a half step is
needed) that brings it to its pad with the latest bit plus three large
cells::

  clock tree: out_data[0] reaches its pad at 4.314 ns at slow, 3 delay cells
  clock tree: out_data[9] reaches its pad at 3.381 ns at slow, 5 delay cells
  clock tree: out_valid reaches its pad at 3.502 ns at slow, 4 delay cells

The per-bit corrections in ``flow/settings.tcl`` come from the routed slack of
a trial layout with chains. The bus's receiver check on signoff_full_9::

  func   fast   hold    0.249 ns at out_valid (0.439 ns at 50%), pass
  func   fast   setup   3.488 ns at out_data[6] (3.981 ns at 50%), pass
  func   slow   hold    0.807 ns at out_valid (1.837 ns at 50%), pass
  func   slow   setup   0.246 ns at out_data[8] (1.474 ns at 50%), pass
  func   typ    hold    0.464 ns at out_valid (0.908 ns at 50%), pass
  func   typ    setup   2.394 ns at out_data[6] (3.126 ns at 50%), pass

The mbist mode gives the same figures. Release 1.2 kept +0.090 ns of setup at
slow and +0.166 ns of hold at fast at the receiver's levels, timed per edge
(run record I/O supplies and output switching).

Hold cells
----------

================  ===========  ==========  ==========================
Stage             Slow setup   Fast hold   Hold cells added (repair)
================  ===========  ==========  ==========================
clock tree        not given    not given   1,016
global route      +0.948 ns    +0.150 ns   935
detailed route    +1.122 ns    +0.099 ns   none
ECO               +1.122 ns    +0.148 ns   305
================  ===========  ==========  ==========================

``make hold-cells`` counts the cells that each stage added by their name in
the stage databases, with their area and power in the virus run of
signoff_full_9::

  stage          added  in_final   area_um2   virus_uW
  clock_tree      1021      1021    11621.2     366.87
  global_route     935       935     7529.8     120.73
  eco              305       305     2224.5      23.51
  total           2261      2261    21375.4     511.10
  share of the virus run's power: 0.415% of 123.2 mW

The hold cells nearly doubled against routing_8. The clock-tree stage's
endpoints below its margin are now led by the window's entry slots (145
endpoints, each slot shifting into the next through a different clock gate),
the merge's heads and successors, the lane FIFOs' prefetch entries and the
register file's inputs in the capture mode: short copies from one gated
branch to another, whose neighbour skew the stage pads. ``make hold-trees``
charges the 2,261 hold cells of the ECO database to the trees that launch and
capture their paths; 1,435 lie between core registers, 296 from core to link
registers (capture mode), 311 inside the link tree, and 219 at ports, SRAMs
and other endpoints.

Test-mode clock trees
---------------------

In the capture mode the link registers arrive 0.002 ns after the core
registers' mean and the SPI registers 0.147 ns before it at slow (+0.040 and
-0.052 ns at fast). After the tree they stood at +0.138 and -0.108 ns; in
routing_8 at +0.062 and -0.029 ns after the tree and +0.081 and -0.151 ns
routed. The specification (Test-mode clock trees) gives the cause and why
nothing is fixed.

Fill bound and port slack
-------------------------

``make fill-timing`` timed every mode at both corners with signoff_full_9's
parasitics, plain and with the bound on the fill's capacitance::

  mode corner setup_plain setup_fill hold_plain hold_fill
  func slow 0.9469       0.6300       0.3473       0.3682
  func fast 3.9739       3.9063       0.1338       0.1342
  capture fast 6.6564       6.5886       0.1292       0.1273

With the bound, setup is +0.630 ns and hold +0.127 ns at worst, against the
specification's 0.1 ns. ``make io-slack`` on signoff_full_9 gives the lane
inputs +3.738 ns of setup at slow (lane0_data[2]) and +0.846 ns of hold at fast
(lane1_frame) in func and mbist, and ``make flow-vs-signoff`` puts the flow's
routed slack at -57.1 (capture) to +175.1 ps (func) from sign-off's in slow
setup and +14.2 to +18.9 ps in fast hold.

Minutes per stage
-----------------

=====================  =======
Stage                  Minutes
=====================  =======
synthesis to ECO       3.5
drop analysis before   11.3
grid ECO and GDS       0.7
kit fill               6.8
dense fill, Metal2     33.5
dense fill, Metal3-5   6.7, 7.1, 5.2 (beside Metal2)
fill merge and export  0.6
sign-off run           50.6
own checks             10.6
whole run              117.8
=====================  =======

The run was started a second time, from an empty build folder, after the
targets check was changed (commit b6abd94); the first start, of commit
dc4be90, was stopped during the metal fill. One fill process of the first
start outlived it and wrote its error to the log of the second, having found
its folder removed; it wrote nothing into the new build.
