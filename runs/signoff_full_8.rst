Eighth full sign-off run
========================

A clean checkout of commit 35e0518 in a folder of its own, with ``build/`` a
link to an empty folder, built everything from synthesis to the GDS with
``make signoff SIGNOFF_FLAGS=--record`` (eight threads, 117.5 minutes in all)
and ran the project's own checks after the sign-off. The command ended with
exit status 0. This is run signoff_full_8, on layout run routing_8, and it is
the record of release 1.2. The sign-off ended SIGNOFF PASS::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 15 s
  PASS  placement    3 of 3 items passed, 55 s
  PASS  structure    7 of 7 items passed, 61 s
  PASS  bench        17 of 17 items passed, 64 s
  PASS  antenna      1 of 1 items passed, 112 s
  PASS  equiv        6 of 6 items passed, 218 s
  PASS  crossings    13 of 13 items passed, 220 s
  PASS  coverage     3 of 3 items passed, 224 s
  PASS  grid         11 of 11 items passed, 240 s
  PASS  parasitics   3 of 3 items passed, 247 s
  PASS  electrical   37 of 37 items passed, 250 s
  PASS  slack        72 of 72 items passed, 261 s
  PASS  corners      18 of 18 items passed, 266 s
  PASS  macros       15 of 15 items passed, 339 s
  PASS  exceptions   3 of 3 items passed, 394 s
  PASS  clocks       26 of 26 items passed, 395 s
  PASS  constrained  33 of 33 items passed, 395 s
  PASS  sdc          40 of 40 items passed, 396 s
  PASS  gatesim      24 of 24 items passed, 399 s
  PASS  mutants      3 of 3 items passed, 451 s
  PASS  power        5 of 5 items passed, 570 s
  PASS  rtl          7 of 7 items passed, 1021 s
  PASS  ir           2 of 2 items passed, 1049 s
  PASS  routing      5 of 5 items passed, 1253 s
  PASS  drc          3 of 3 items passed, 2521 s
  PASS  lvs          26 of 26 items passed, 3295 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ascolite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

==========================  ===================  ===================
Figure                      signoff_full_7       signoff_full_8
==========================  ===================  ===================
setup, worst                +0.800 ns            +0.948 ns
hold, worst (fast)          +0.117 ns            +0.125 ns
drop at 1.25 x, VDD         8.64 mV, 0.720%      9.71 mV, 0.809%
drop at 1.25 x, VSS         6.01 mV, 0.501%      5.94 mV, 0.494%
power of the virus run      163.1 mW             147.1 mW
pad power                   72.1 mW              56.5 mW
cells, sign-off's count     57,415               57,773
cell area                   1,244,141 um2        1,233,533 um2
wire length                 4,787,900 um         4,511,290 um
Pad.fR markers not counted  1,282                1,228
==========================  ===================  ===================

The worst setup path is u_window.arrival_ts[1] to u_window.stage2_far[3]
in func and mbist at slow, and the worst hold path u_lane_rx0.assembly[3] to
the lane SRAM's A_DIN[3] at fast. The pads draw less with the 16 mA cell,
whose internal energy per edge is about a third of the 30 mA cell's, and the
drop of VDD rose by 1.07 mV at 1.25 times, at its worst node at (1121,
2147) um, within the limit. The drc check did not count the Pad.fR markers
where a bond pad meets its I/O cell, as in earlier runs.

Own checks
----------

The project's own checks that ``make signoff`` runs after the sign-off passed
on the final netlist, DEF and GDS, and every bad input failed as it must::

  scan shift: PASS on build/flow/final/ascolite.v
  reset x: PASS on build/flow/final/ascolite.v
  tm2 spacing: closest line beside a wide line over 50 um of run: 5.000 um (limit 5.0 um)
  targets: 6 passed, 0 failed
  routing layers: pass, 70835 signal nets routed on Metal5 and below
  scan enable: PASS: the SCE pins of 10458 scan flops follow scan_en through buffers, 96 are tied low
  rail VDD: PASS worst ratio 0.434, 0 of 815309 segments and vias over
  rail VSS: PASS worst ratio 0.510, 0 of 931689 segments and vias over
  signal clock: PASS 1863 nets, worst 70.2 uA, 0 over 0.360 mA
  em: PASS (143 s)
  worst IOVSS pad: east 16 with 5.0 outputs
  margin 0.4 V, 3 nH per supply pad, largest inductance within the margin 3.37 nH
  io bounce: pass

The scan shift check ran 256 bits through each of the eight chains of 1,307
and 1,308 flops after they were regrouped by clock leaf. The virus run's SRAM
access rates passed as before (every lane FIFO written and read on 0.25 of
the cycles, the counter banks accessed on 0.73 to 0.75).

Fill bound
----------

``make fill-timing`` on the release run's parasitics (the same as this
run's) added the bound on the metal fill's capacitance to every signal net
beside fill and timed every mode at both corners with and without it::

  mode corner setup_plain setup_fill hold_plain hold_fill
  func slow 0.9479       0.7156       0.3689       0.3966
  func fast 4.0726       3.9242       0.1250       0.1473
  shift fast 18.6871       18.6938       0.1250       0.1281
  capture fast 6.4882       6.4161       0.1250       0.1281

With the bound, setup is +0.716 ns (0.232 ns less) and hold +0.128 ns, at
least 0.1 ns as the specification asks. The bound counts fill as grounded and
doubles the plate term for the fringe, which overstates floating fill.

Not covered by this run
-----------------------

The kit's extra DRC rules and the stricter antenna deck ran afterwards on the
same GDS (run record Release run release_3). The drop of the I/O rails and the
pads' own current are not in the sign-off's drop analysis; the I/O supply
current and bounce are the project's own estimate. The process monitor's
power is only what its Liberty view states, so power and drop are estimates,
and the SRAMs' fast views are at -55 C against -40 C for the cells.
