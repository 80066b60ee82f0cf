Release run
===========

Release 1.0 was signed off by ``make signoff SIGNOFF_FLAGS=--release`` in the
clean checkout that had built layout run routing_5 for sign-off run
signoff_full_5, after it moved to commit 759b765, which adds the figures of
signoff_full_5 to ``runs/signoff.csv``. Every stage's signature matched, so
make rebuilt nothing, and the command ran the whole sign-off with the release
bars and then the project's own checks. It took 49 minutes and ended SIGNOFF
PASS, with the record check comparing every figure with signoff_full_5::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  bench        17 of 17 items passed, 48 s
  PASS  placement    3 of 3 items passed, 49 s
  PASS  structure    7 of 7 items passed, 55 s
  PASS  antenna      1 of 1 items passed, 115 s
  PASS  grid         11 of 11 items passed, 116 s
  PASS  crossings    11 of 11 items passed, 205 s
  PASS  equiv        6 of 6 items passed, 209 s
  PASS  coverage     3 of 3 items passed, 216 s
  PASS  macros       15 of 15 items passed, 223 s
  PASS  parasitics   3 of 3 items passed, 240 s
  PASS  electrical   37 of 37 items passed, 244 s
  PASS  slack        72 of 72 items passed, 280 s
  PASS  corners      18 of 18 items passed, 287 s
  PASS  mutants      3 of 3 items passed, 314 s
  PASS  constrained  33 of 33 items passed, 380 s
  PASS  clocks       26 of 26 items passed, 380 s
  PASS  exceptions   3 of 3 items passed, 381 s
  PASS  sdc          40 of 40 items passed, 381 s
  PASS  gatesim      24 of 24 items passed, 411 s
  PASS  power        5 of 5 items passed, 534 s
  PASS  ir           2 of 2 items passed, 838 s
  PASS  routing      5 of 5 items passed, 870 s
  PASS  rtl          7 of 7 items passed, 887 s
  PASS  drc          3 of 3 items passed, 2208 s
  PASS  lvs          26 of 26 items passed, 2871 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS ascolite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The drc check noted that a release of over 10,000 cells leaves out the kit's
extra rules; they were run once on the same layout by ``make drc-extra`` and
found no marker (``runs/signoff_full_5.rst``). The 1,282 Pad.fR markers where
a bond pad meets its I/O cell were noted and not counted, as in
signoff_full_5.

The project's own checks that followed passed on the final netlist, DEF and
GDS::

  scan shift: PASS on build/flow/final/ascolite.v
  reset x: PASS on build/flow/final/ascolite.v
  tm2 spacing: PASS (power grid, final DEF, filled GDS)
  targets: 6 passed, 0 failed
  routing layers: pass, 69997 signal nets routed on Metal5 and below
  scan enable: PASS: the SCE pins of all 10458 scan flops follow scan_en through buffers

and every bad input was seen to fail. ``make handoff`` on the same build,
after signoff_full_5, gathered 19 files with the report of SIGNOFF PASS; its
manifest names commit 759b765 and marks the tree dirty, since the hot-spot
log and maps had just been regenerated there.
