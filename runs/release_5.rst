Release run of release 1.4
==========================

Release 1.4 was signed off by ``make signoff SIGNOFF_FLAGS=--release`` on the
build of layout run routing_10, in the same checkout that had built it for
sign-off run signoff_full_10, moved to commit 16626e5. The commits between
them add the figures of signoff_full_10 to ``runs/signoff.csv``, the lane
input check, the push-out table and the receiver check's use of it, none of
which a stage reads. Every stage's signature matched, so make rebuilt
nothing, and the command ran the whole sign-off with the release bars and
then the project's own checks. It ended SIGNOFF PASS, with the record check
comparing every figure with signoff_full_10, and every own check passed
(exit status 0, 74.6 minutes: sign-off 56.9, own checks 17.6)

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  placement    3 of 3 items passed, 56 s
  PASS  structure    7 of 7 items passed, 57 s
  PASS  bench        17 of 17 items passed, 68 s
  PASS  antenna      1 of 1 items passed, 152 s
  PASS  grid         11 of 11 items passed, 195 s
  PASS  equiv        6 of 6 items passed, 278 s
  PASS  parasitics   3 of 3 items passed, 289 s
  PASS  crossings    13 of 13 items passed, 290 s
  PASS  electrical   37 of 37 items passed, 294 s
  PASS  slack        72 of 72 items passed, 310 s
  PASS  coverage     3 of 3 items passed, 316 s
  PASS  corners      18 of 18 items passed, 322 s
  PASS  macros       15 of 15 items passed, 352 s
  PASS  exceptions   3 of 3 items passed, 499 s
  PASS  constrained  33 of 33 items passed, 501 s
  PASS  clocks       26 of 26 items passed, 502 s
  PASS  sdc          40 of 40 items passed, 502 s
  PASS  gatesim      24 of 24 items passed, 568 s
  PASS  power        5 of 5 items passed, 719 s
  PASS  mutants      3 of 3 items passed, 726 s
  PASS  rtl          7 of 7 items passed, 1151 s
  PASS  ir           2 of 2 items passed, 1157 s
  PASS  routing      5 of 5 items passed, 1303 s
  PASS  drc          3 of 3 items passed, 2693 s
  PASS  lvs          27 of 27 items passed, 3402 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS ascolite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of signoff_full_10: setup +0.521 ns, hold
+0.133 ns, 122.4 mW. The own checks of this commit add the lane input check
(pass, lowest margin 0.137 V at slow with 1 nH shared) and the push-out in
the bus's receiver check (pass, +0.704 ns setup at slow and +0.086 ns hold at
fast).

Decks on the release GDS
------------------------

Both decks ran on the GDS of the same build, beside the record run, with
make told to take the GDS and the database as they stood (``-o``), so that
they rebuilt nothing::

  make drc-extra: PASS  drc          3 of 3 items passed, 6184 s   (103.1 minutes)
  make antenna-strict: strict antenna deck: 0 markers in build/antenna_strict/antenna.lyrdb   (86.2 minutes)

The kit's extra rules found no marker, and the stricter antenna deck, which
counts only diodes as protection, found none either. ``make power-loads``,
``make fill-timing``, ``make gating-slack``, ``make hold-cells``, ``make
hold-trees``, ``make hold-cause`` and ``make cell-count`` ran on the same
build (run records Layout run routing_10 and Clock gating); ``make io-slack``
ran on the release run's reports.

Hand-off
--------

``make handoff LAYOUT_RUN=routing_10 SIGNOFF_RUN=release_5`` drew the drop
maps and wrote the hot-spot log from release_5 and gathered the hand-off from
the same build::

  hand-off: 23 files, layout run routing_10, sign-off run release_5, SIGNOFF PASS, commit 16626e5

The GDS has SHA-256
c4aebdc33ad55a205d97d22f25daa74269d2ae5f0f2c79e4326a2d0298773dd1 and the
sign-off database
108177152b13ee2cda9a01a17d56e7381fd27307b8f7f55a5db2a22df4d4d6be, as the
manifest gives them. ``make handoff-docs``, ``make pictures`` and ``make
pad-table LAYOUT_RUN=routing_10`` copied the maps, the hot-spot log (14 hot
spots, all cleared), the layout pictures and the pad table into the
repository from that build.
