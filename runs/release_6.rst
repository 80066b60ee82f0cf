Release run release_6, first build of release 1.5
=================================================

This run signed off routing_11, the first build of release 1.5, whose core
power missed the release's target; release run release_7 on routing_12
replaces it (run record Release run of release 1.5).

Release 1.5 was first signed off by ``make signoff SIGNOFF_FLAGS=--release`` on the
build of layout run routing_11, in the same checkout that had built it for
sign-off run signoff_full_11, moved to commit 3b7c89b. The commits between
them add the pad ring deck of the bounce and lane-input checks
(f090eec), the tool notes and the figures of signoff_full_11 in
``runs/signoff.csv``, none of which a stage reads. Every stage's signature
matched, so make rebuilt nothing, and the command ran the whole sign-off with
the release bars and then the project's own checks. It ended SIGNOFF PASS, with the record check
comparing every figure with signoff_full_11, and every own check passed
(exit status 0, 106.4 minutes: sign-off 57.7, own checks 48.6).

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  structure    7 of 7 items passed, 50 s
  PASS  antenna      1 of 1 items passed, 110 s
  PASS  placement    3 of 3 items passed, 118 s
  PASS  bench        17 of 17 items passed, 178 s
  PASS  equiv        6 of 6 items passed, 211 s
  PASS  parasitics   3 of 3 items passed, 232 s
  PASS  crossings    13 of 13 items passed, 233 s
  PASS  electrical   37 of 37 items passed, 234 s
  PASS  slack        72 of 72 items passed, 248 s
  PASS  corners      18 of 18 items passed, 248 s
  PASS  coverage     3 of 3 items passed, 250 s
  PASS  grid         11 of 11 items passed, 262 s
  PASS  exceptions   3 of 3 items passed, 390 s
  PASS  clocks       26 of 26 items passed, 390 s
  PASS  constrained  33 of 33 items passed, 390 s
  PASS  sdc          40 of 40 items passed, 391 s
  PASS  macros       15 of 15 items passed, 469 s
  PASS  gatesim      24 of 24 items passed, 550 s
  PASS  power        5 of 5 items passed, 873 s
  PASS  mutants      3 of 3 items passed, 887 s
  PASS  routing      5 of 5 items passed, 986 s
  PASS  rtl          7 of 7 items passed, 1041 s
  PASS  ir           2 of 2 items passed, 1168 s
  PASS  drc          3 of 3 items passed, 2773 s
  PASS  lvs          27 of 27 items passed, 3447 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS ascolite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of signoff_full_11: setup +0.823 ns, hold
+0.122 ns, 122.46 mW. The own checks of this commit run the bounce and
lane-input checks on the pad ring deck of the final DEF, on six threads
each: the quiet low output reads 0.182 V at 3 nH at the
fast corner in both (0.383 V in the worst pair's deck of signoff_full_11's
own checks), within the margin to 6 nH, the end of the sweep; the lane
inputs keep at least 0.153 V with grounds apart and 0.137 V with a 1 nH
shared plane (slow), and with that plane the quiet output reads 0.403 V at
fast. The bad variants of the ring deck lowered the quiet output as required.

The post steps on the release run's reports gave: the fill bound +0.713 ns
setup and +0.137 ns hold (``make fill-timing``); +1.522 ns setup and
+0.349 ns hold at the 131 clock gates' enables (``make gating-slack``); lane
inputs worst setup +3.610 ns (lane3_data[3]) and hold +0.843 ns
(lane1_frame) (``make io-slack``); the bus at the receiver without the
push-out +0.409 ns setup at slow and +0.301 ns hold at fast. A first
``make gating-slack``, run beside the release run's own checks in the same
checks folder, reported 10 gates; run again with a checks folder of its own
after them it reported all 131, and its figures are the ones above. The
interference was not traced.

Decks on the release GDS
------------------------

Both decks ran on the GDS of the same build, beside the record run, with
make told to take the GDS and the database as they stood (``-o``), so that
they rebuilt nothing::

  make drc-extra: PASS  drc          3 of 3 items passed, 5202 s   (86.7 minutes)
  make antenna-strict: strict antenna deck: 0 markers in build/antenna_strict/antenna.lyrdb   (69.6 minutes)

The kit's extra rules found no marker, and the stricter antenna deck, which
counts only diodes as protection, found none either. ``make power-loads``,
``make hold-cells`` (on the kept copy of signoff_full_11's reports), ``make
hold-cause``, ``make hold-trees``, ``make cell-count``, ``make pictures`` and
``make pad-table LAYOUT_RUN=routing_11`` ran on the same build while the
release run ran; ``make fill-timing``, ``make gating-slack``, ``make
io-slack`` and the receiver check without the push-out ran on the release
run's reports.

Hand-off
--------

``make handoff LAYOUT_RUN=routing_11 SIGNOFF_RUN=release_6`` drew the drop
maps and wrote the hot-spot log from release_6 and gathered the hand-off from
the same build::

  hand-off: 23 files, layout run routing_11, sign-off run release_6, SIGNOFF PASS, commit 3b7c89b

The GDS has SHA-256
469c37f7776494f26ef1303bb6e7ce5f4c1ba345656ee1d2e93a4ede3c451282 and the
sign-off database
8da6e9ff5e2a9db60c4b52d9e6271ae0fe085520e64ed5dc175e7e7567c62b33, as the
manifest gives them. ``make handoff-docs``, ``make pictures`` and ``make
pad-table LAYOUT_RUN=routing_11`` copied the maps, the hot-spot log (14 hot
spots, all cleared, 33 straps widened), the layout pictures and the pad table
into the repository from that build.
