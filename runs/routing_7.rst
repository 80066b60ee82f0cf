Layout run routing_7
====================

Layout run routing_7 is the layout of release 1.1. ``make signoff
SIGNOFF_FLAGS=--record`` built it in a clean checkout of commit d3f155d, from
synthesis to GDS, with eight threads. It answers the findings on release 1.0,
read as a hand-off, at their causes: the floorplan, the placement density, spare cells,
decap, the scan-enable tree, the test-mode clock trees and the hold repair
changed, and the metal fill keeps a spacing to wires chosen per metal. Layout
run routing_6 (commit e9ae948) is the same flow with a hold margin of
0.11 ns. Its sign-off run, signoff_full_6, passed every check, but read fast
hold into the lane SRAMs at 0.083 ns, so routing_7 repairs to 0.15 ns.

Floorplan and placement
-----------------------

u_bank0 and u_bank1 stand in the south corners (MX, pins north) and u_bank2
and u_bank3 on the west and east edges below the lanes and the output logic
(R0, pins south). Each pair faces a band of counter logic 498.9 um high, and
the gap between the south banks is 734.7 um wide. The floorplan check passes
every item::

  floorplan: counter bands 498.9 um high, south gap 734.7 um wide
  global place: cells 1096366 um2, rows 3058322 um2, final utilization 0.394, density 0.48

The placement density of 0.48 is derived in the specification (Placement
density). The floorplan was judged at placement first, on a trial build at
commit 22ca443: placed timing with ideal clocks met setup in func and mbist
(worst +0.010 ns, the out_data[7] output budget, which the clock tree then
sets), the picture showed the logic spread over the two counter bands, the
centre and the south gap instead of packed into the centre, and global
routing of that build ended with 5 tracks over the adjusted capacity before
detailed routing was started. Spare cells were added after repair in the detailed placement
stage, 48 groups over 78 tiles::

  spare cells: 672 in 48 groups over 78 tiles, 240 tie cells

The scan-enable tree has five levels (2,048 buf_4, 256 buf_8, 32 buf_16,
4 buf_16 and the root buf_16) for 10,458 pins.

Clock trees
-----------

The tree is built in the capture mode. On the routed database (extracted):

============  ==========  ==========  ==========
Clock         Slow mean   Fast mean   Slow skew
============  ==========  ==========  ==========
core_clk      2.215 ns    0.985 ns    0.255 ns
link_other    1.593 ns    0.711 ns    0.186 ns
lane_capture  0.569 ns    0.242 ns    0.012 ns
spi_sclk      1.102 ns    0.482 ns    0.017 ns
============  ==========  ==========  ==========

In the capture mode the link and SPI registers arrive 0.012 and 0.020 ns
before the core registers' mean at slow, and 0.021 ns after and 0.011 ns
before at fast. The scan-enable tree reaches its pins 1.25 to 2.23 ns after
the port at slow, with edges of at most 0.28 ns.

Routing and ECO
---------------

Decap cells were placed next to the counter, window and pair_gen logic and
the large clock buffers before detailed routing (67,447 cells, 823,678 um2).
Global routing ended with 5 tracks over the adjusted capacity on 5 gcell
edges, and detailed routing and the ECO stage left no router marker.

================  ===========  ==========  ===============
Stage             Slow setup   Fast hold   Hold cells
================  ===========  ==========  ===============
clock tree        not given    not given   2,044
global route      +0.859 ns    +0.146 ns   382
detailed route    +0.815 ns    +0.092 ns   none
ECO               +0.815 ns    +0.150 ns   103
================  ===========  ==========  ===============

These are the flow's own figures with its extraction; the timer correlation
in the sign-off record compares them with sign-off's. The hold endpoints of
the ECO are in the run record Hold repair in the ECO stage of routing_5.

Drop hot spots and grid ECO
---------------------------

The drop analysis of the finished layout before the grid ECO found 16 hot
spots, 7 on VDD and 9 on VSS, with a worst drop at 1.25 times the virus power
of 10.05 mV on VDD and 7.83 mV on VSS. The grid ECO widened 34 straps over
their whole length. The hot-spot log gives each spot before and after.
