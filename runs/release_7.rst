Release run of release 1.5
==========================

Release 1.5 was signed off by ``make signoff SIGNOFF_FLAGS=--release`` on the
build of layout run routing_12, in the same checkout that had built it for
sign-off run signoff_full_12, moved to commit 83c4e74. That commit adds only
the figures of signoff_full_12 in ``runs/signoff.csv``, which no stage reads.
Every stage's signature matched, so make rebuilt nothing, and the command ran
the whole sign-off with the release bars and then the project's own checks.
It ended SIGNOFF PASS, with the record check comparing every figure with
signoff_full_12, and every own check passed (exit status 0, 69.2 minutes:
sign-off 41.3, own checks 27.9).

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    7 of 7 items passed, 34 s
  PASS  antenna      1 of 1 items passed, 62 s
  PASS  placement    3 of 3 items passed, 78 s
  PASS  grid         11 of 11 items passed, 126 s
  PASS  equiv        6 of 6 items passed, 137 s
  PASS  bench        17 of 17 items passed, 138 s
  PASS  crossings    13 of 13 items passed, 152 s
  PASS  parasitics   3 of 3 items passed, 160 s
  PASS  electrical   37 of 37 items passed, 164 s
  PASS  corners      18 of 18 items passed, 172 s
  PASS  slack        72 of 72 items passed, 172 s
  PASS  macros       15 of 15 items passed, 196 s
  PASS  coverage     3 of 3 items passed, 211 s
  PASS  clocks       26 of 26 items passed, 275 s
  PASS  constrained  33 of 33 items passed, 275 s
  PASS  exceptions   3 of 3 items passed, 276 s
  PASS  sdc          40 of 40 items passed, 276 s
  PASS  gatesim      24 of 24 items passed, 358 s
  PASS  power        5 of 5 items passed, 450 s
  PASS  mutants      3 of 3 items passed, 587 s
  PASS  routing      5 of 5 items passed, 740 s
  PASS  ir           2 of 2 items passed, 760 s
  PASS  rtl          7 of 7 items passed, 770 s
  PASS  drc          3 of 3 items passed, 1987 s
  PASS  lvs          27 of 27 items passed, 2471 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS ascolite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of signoff_full_12: setup +0.615 ns, hold
+0.133 ns, 122.26 mW. The release run's own checks gave the figures of
signoff_full_12's own checks: the bus at the receiver with the push-out
+0.328 ns setup at slow and +0.239 ns hold at fast, the quiet low output on
the ring deck 0.182 V at 3 nH at the fast corner, the lane inputs at least
0.153 V with grounds apart and 0.137 V with a 1 nH shared plane (slow), and
current density at most 0.397 of the limit.

The post steps ran on the same build while the release run ran, from a second
checkout of commit 83c4e74 whose build folder is the same, on a copy of
signoff_full_12's reports kept outside the build and with a checks folder of
their own: ``make fill-timing`` (the fill bound: +0.450 ns setup and
+0.138 ns hold), ``make gating-slack`` (+0.769 ns setup and +0.350 ns hold
at the 131 clock gates' enables), ``make io-slack`` (lane inputs worst setup
+3.128 ns at lane0_data[0], hold +0.843 ns at lane1_frame), ``make
hold-cells`` (560, 451 and 152 cells, 1,163 in all), ``make hold-cause``
(607 cells between two gates' registers), ``make hold-trees``, ``make
flow-vs-signoff``, ``make pictures`` and ``make pad-table
LAYOUT_RUN=routing_12``. The receiver check without the push-out ran on the
same copy. ``make power-loads`` ran beside the record run's sign-off.

Decks on the release GDS
------------------------

Both decks ran on the GDS of the same build, beside the record run, with
make told to take the GDS and the database as they stood (``-o``), so that
they rebuilt nothing::

  make drc-extra: PASS  drc          3 of 3 items passed, 4983 s   (83.1 minutes)
  make antenna-strict: strict antenna deck: 0 markers in build/antenna_strict/antenna.lyrdb   (69.4 minutes)

The kit's extra rules found no marker, and the stricter antenna deck, which
counts only diodes as protection, found none either.

Hand-off
--------

``make handoff LAYOUT_RUN=routing_12 SIGNOFF_RUN=release_7`` drew the drop
maps and wrote the hot-spot log from release_7 and gathered the hand-off from
the same build, after the release run (1.3 minutes)::

  hand-off: 23 files, layout run routing_12, sign-off run release_7, SIGNOFF PASS, commit 83c4e74

The GDS has SHA-256
419202c7515db120524ecbf7a7798a320333e3103c39b3c8bdccfa7a8c06c1d0 and the
sign-off database
6604b223781dc352c7981726806099d66a8ae298314d8177ec1de6804999a0e5, as the
manifest gives them. ``make handoff-docs`` copied the maps and the hot-spot
log (15 hot spots, 9 on VDD and 6 on VSS, all cleared, 33 straps widened)
into the repository from that build; ``make pictures`` and ``make pad-table
LAYOUT_RUN=routing_12`` wrote the layout picture and the pad table from it.

