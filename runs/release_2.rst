Release run of release 1.1
==========================

Release 1.1 was signed off by ``make signoff SIGNOFF_FLAGS=--release`` in the
clean checkout that had built layout run routing_7 for sign-off run
signoff_full_7, after it moved to commit 3675d55. The commits between d3f155d
and 3675d55 add the figures of signoff_full_7 to ``runs/signoff.csv``, correct
the scan shift check and the scan-enable proof for the spare flops, and change
documents and records; none is read by a stage of the build. Every stage's
signature matched, so make rebuilt nothing, and the command ran the whole
sign-off with the release bars and then the project's own checks. It ended
SIGNOFF PASS, with the record check comparing every figure with
signoff_full_7, and every own check passed (exit status 0)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  placement    3 of 3 items passed, 33 s
  PASS  bench        17 of 17 items passed, 44 s
  PASS  structure    7 of 7 items passed, 48 s
  PASS  antenna      1 of 1 items passed, 102 s
  PASS  grid         11 of 11 items passed, 112 s
  PASS  crossings    13 of 13 items passed, 189 s
  PASS  equiv        6 of 6 items passed, 189 s
  PASS  parasitics   3 of 3 items passed, 198 s
  PASS  electrical   37 of 37 items passed, 202 s
  PASS  slack        72 of 72 items passed, 213 s
  PASS  corners      18 of 18 items passed, 219 s
  PASS  macros       15 of 15 items passed, 220 s
  PASS  coverage     3 of 3 items passed, 225 s
  PASS  mutants      3 of 3 items passed, 332 s
  PASS  constrained  33 of 33 items passed, 340 s
  PASS  exceptions   3 of 3 items passed, 340 s
  PASS  clocks       26 of 26 items passed, 340 s
  PASS  sdc          40 of 40 items passed, 341 s
  PASS  gatesim      24 of 24 items passed, 355 s
  PASS  power        5 of 5 items passed, 471 s
  PASS  ir           2 of 2 items passed, 812 s
  PASS  rtl          7 of 7 items passed, 818 s
  PASS  routing      5 of 5 items passed, 1264 s
  PASS  drc          3 of 3 items passed, 2169 s
  PASS  lvs          26 of 26 items passed, 2691 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS ascolite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of signoff_full_7: setup +0.800 ns, hold +0.117 ns,
163.1 mW. The own checks passed on the final netlist, DEF and GDS: the scan
shift through eight chains of 1,306 to 1,308 flops (96 spare flops left out),
the four-state reset check, the TopMetal2 spacing on the grid, the final DEF
and the filled GDS (closest 5.000 um beside a wide line), the routed signal
layers, the scan-enable proof (10,458 flops on scan_en, 96 spare flops tied
low), the targets (lane capture insertion, core skew, merge latency) and the
virus run's SRAM access rates, and each bad input failed as it must.

The table of minutes per stage that ``make signoff`` printed at the end is
not a clean record of this run. The stages were up to date, but a second
checkout of the same commit, sharing the build for the post steps, wrote its
own lines into the same stage log while this run went on: the drop analysis
before the grid ECO (8.6 minutes) and the grid ECO (0.4 minutes), which file
dates made it run again, and a Metal2 fill pass that was stopped (see the
sign-off record of signoff_full_7). The sign-off took 45.0 minutes and the
own checks 1.0 minute. The record run's own table gives the build: 85.3
minutes from an empty folder, 23.9 of them in the Metal2 fill pass while
the other three passes ran beside it.

CI (``.ci/run``) passed on a clean clone of commit 3675d55 with an empty HOME
in 5 minutes 43 seconds.
