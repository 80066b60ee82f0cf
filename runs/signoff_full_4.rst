Fourth full sign-off run
========================

The whole configuration ran on layout run routing_5 before its grid ECO had
any edit (commit 27294ed for the layout, 25fa3e8 for the bench). It was the
first run on a GDS with bond pads and the second fill pass. It ended SIGNOFF
FAIL with 27 checks passed::

  ERROR routing      4 of 5 items passed, 548 s
        error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm core_clk
  FAIL  drc          3 of 7 items passed, 2162 s
        fail rule/metal3_filler_Offgrid: 4160 of '3.1 metal3_filler_Offgrid: ... drawing grid of 5 nm'
        fail rule/metal4_filler_Offgrid: 4164 of ...
        fail rule/metal5_filler_Offgrid: 4160 of ...
        fail pending/rule/M*: nothing fails under the pending row ascolite:drc:rule/M*: remove the row
        note: not counted: 1282 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
  PASS  lvs          26 of 26 items passed, 2677 s
  PASS  goals        4 of 4 items passed, 0 s
  FAIL  record       14 of 20 items passed, 0 s

Causes and fixes
----------------

* Two pins on every port. The floorplan put each port's pin on every
  ``pad`` pin of its net, which after the bond pads were added meant the pad
  cell's pad pin and the bond pad's pin. The router's check in sign-off stops
  on a port with two pins. The floorplan now places the pins on the bond pads
  alone (commit after this run), 96 terminals in all.
* Fill off the 5 nm grid. The second fill pass gives each free polygon its own
  origin, so its instances landed on any nanometre. It now keeps 0.43 um
  instead of 0.42 um and snaps every instance onto the grid.
* Density closed. The second fill pass passed every density rule of the kit's
  deck in sign-off, so the pending density row was removed. The wire-length
  goals read no signal or clock wire on TopMetal1 or TopMetal2, so the tool
  row on the routing top layer was removed too.
* Record. The virus run's new power window (70,129 to 95,129 ns) and its new
  figures are not yet in ``runs/signoff.csv``. The final run writes them with
  ``--record``.

Bond pads: LVS passed with all 96 bond pads, and the Pad.fR markers where a
bond pad meets its I/O cell were noted and not counted, as the kit's I/O
cells are shorter than the bond pad's 7 um exit.

=============================  ===============  ===============
Figure                         signoff_full_3   signoff_full_4
=============================  ===============  ===============
Setup slack, worst (ns)        0.672            0.941
Hold slack, worst (ns)         0.063            0.137
Cells from synthesis           56,552           57,415
Power of the virus run (mW)    165.8            161.0
Worst drop at virus power      8.03 mV          8.05 mV (VDD)
=============================  ===============  ===============

The synthesis count is the sign-off's own (57,424 cells in the synthesis
report, which counts the pad cells too).
