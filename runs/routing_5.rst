Layout after the timestamp fix, with bond pads
==============================================

The RTL change of the merge and the late check to whole 40-bit timestamps
(commit 5784ead, run freeze) called for the layout from synthesis. The same
run took the kit's bond pad on every pad, the ports' pins on the bond pads,
hold repair to the 0.1 ns margin in the ECO stage, the grid ECO on the drop
hot spots, and the second fill pass on the 5 nm grid.

Synthesis gave 57,424 cells, 872 more than at the freeze, from the wider
compares in the merge and the four lane FIFOs (``runs/cell_count.rst`` gives
the count by unit). The flow ran unchanged from the floorplan through
detailed routing in about three minutes on eight threads::

  global_route slow setup=0.904 tns=0.000 hold=0.193
  [INFO GRT-9038] Overflow: 134 tracks on 105 gcell edges, 0 edges short of tracks.
  detail_route slow setup=0.795 tns=0.000 hold=0.127
  detail_route fast setup=4.110 tns=0.000 hold=0.064
  detail_route cell_area_um2=1197894 drc=0

Hold in the ECO stage
---------------------

After routing, hold at the fast corner was 0.064 ns, with the SRAM write
paths of the lane FIFOs the worst, as in routing_4. The ECO stage now repairs
hold to the 0.1 ns margin on the routed database whenever a mode is short of
it, and routes the touched nets again::

  eco: hold below 0.1 ns in fast, mbist_fast, shift_fast, capture_fast
  [INFO RSZ-0046] Found 52 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 760 hold buffers.
  eco slow setup=0.795 tns=0.000 hold=0.313
  eco fast setup=4.110 tns=0.000 hold=0.139
  eco cell_area_um2=1203638 drc=0

The repair added 760 delay and buffer cells for 52 endpoints, about 15 each;
the endpoints were not listed one by one. The SRAM pins need up to 0.34 ns of
hold in the fast views at small input slew. Setup did not move.

Grid ECO
--------

The drop check of sign-off ran on the finished layout before the grid ECO
(build/signoff/ir_before): 8.23 mV (0.686%) on VDD at the virus power. By the
rule of the specification it gave 22 hot spots, 9 on VDD and 13 on VSS, the
risk areas included. The grid ECO widened 31 TopMetal1 and TopMetal2 straps
from 4 to 20 um, filled 803 crossings with TopVia2 arrays, and found no
router marker on the touched strips::

  grid eco: VDD 304 crossings from 1294 to 8870 TopVia2 cuts
  grid eco: VSS 499 crossings from 2110 to 18550 TopVia2 cuts
  grid eco: router rule check of 31 touched strips: 0 markers before, 0 after

``runs/hotspot_log.rst`` gives every hot spot with its drop before and after.
