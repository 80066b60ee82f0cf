Release run of release 1.6
==========================

Release 1.6 was signed off by ``make signoff SIGNOFF_FLAGS=--release`` on the
build of layout run routing_13, in the same checkout that had built it for
sign-off run signoff_full_13, moved to commit 85183c4. That commit adds only
the figures of signoff_full_13 in ``runs/signoff.csv``, which no stage reads.
Every stage's signature matched, so make rebuilt nothing (no stage ran
before the sign-off), and the command ran the whole sign-off with the
release bars and then the project's own checks. It ended SIGNOFF PASS, with
the record check comparing every figure with signoff_full_13, and every own
check passed (exit status 0, 125.5 minutes: sign-off 65.8, own checks
59.5).

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  structure    7 of 7 items passed, 43 s
  PASS  placement    3 of 3 items passed, 58 s
  PASS  antenna      1 of 1 items passed, 124 s
  PASS  bench        17 of 17 items passed, 191 s
  PASS  grid         11 of 11 items passed, 214 s
  PASS  crossings    13 of 13 items passed, 259 s
  PASS  equiv        6 of 6 items passed, 259 s
  PASS  coverage     3 of 3 items passed, 274 s
  PASS  parasitics   3 of 3 items passed, 280 s
  PASS  electrical   37 of 37 items passed, 283 s
  PASS  slack        72 of 72 items passed, 294 s
  PASS  corners      18 of 18 items passed, 296 s
  PASS  macros       15 of 15 items passed, 299 s
  PASS  constrained  33 of 33 items passed, 451 s
  PASS  clocks       26 of 26 items passed, 502 s
  PASS  exceptions   3 of 3 items passed, 502 s
  PASS  sdc          40 of 40 items passed, 503 s
  PASS  gatesim      24 of 24 items passed, 608 s
  PASS  power        5 of 5 items passed, 843 s
  PASS  mutants      3 of 3 items passed, 938 s
  PASS  ir           2 of 2 items passed, 1425 s
  PASS  rtl          7 of 7 items passed, 1511 s
  PASS  routing      5 of 5 items passed, 2671 s
  PASS  lvs          27 of 27 items passed, 3120 s
  PASS  drc          3 of 3 items passed, 3937 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS ascolite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of signoff_full_13: setup +0.745 ns
(u_frame_timer.length_lsb[1] to boundary[39]), hold +0.136 ns
(u_window.stage3_crystal[8] to match_crystal[8]), 122.7 mW, and the bench's
drain figures 2 and 1.016 core cycles an item. The release run's own checks gave
the figures of signoff_full_13's own checks: the bus at the receiver with
the push-out +0.376 ns setup at slow and +0.194 ns hold at fast, the quiet
low output on the ring deck 0.182 V at 3 nH at the fast corner, the lane
inputs at least 0.153 V with grounds apart and 0.137 V with a 1 nH shared
plane (slow), current density at most 0.407 of the limit, and merge output
to output-queue entry in 5 cycles.

The five faults on release 1.5's RTL
------------------------------------

The bench of release 1.6 was run on release 1.5's RTL: a worktree of
commit 85183c4 with ``rtl/`` taken from commit 645299e, judged by
``signoff run signoff/ascolite.toml --only bench -j 4`` with an out folder
of its own, after the record run. Three of the twelve runs fail there, and
each failure is one of the faults (excerpt of its report)::

  FAIL  bench        14 of 17 items passed, 99 s
    fail run/test=workload+drain: BENCH FAIL: one lane's backlog left at 2.500 cycles per item,
      limit 2.15 (at 724429000), after: FIGURE drain_two_lanes_cycles 1.270
    fail run/test=windows+offset_change: BENCH FAIL: delayed record 60cb0bc32a080004 at 883625.0 ns
      has time difference 3240 for d = 3240, neither d - 3200 nor d - 0 (at 893129000),
      after: 882929.2 ns: DELAY_OFFSET from 3200 to 0 with pair_gen behind
    fail run/test=r7+watchdog_marker+watchdog_late+watchdog_clear: BENCH FAIL: STATUS while a stale
      lane holds the merge reads 00000208, expected 00000000 under mask 0000000f (at 180489000)

The r7 run's log gives 26 errors, among them (one line each)::

  BENCH FAIL: 42 pair records while stale lane 3 held the merge (at 225969000)
  BENCH FAIL: STATUS 00000000 0.5 us after lane 3 stopped on a marker, expected its watchdog bit alone (at 736529000)
  BENCH FAIL: pair records stopped for 4784.2 ns after lane 3 stopped on a marker (at 744529000)
  BENCH FAIL: STATUS 3 us after lane 3 was enabled 12 slots behind the merge reads 00000008, expected 00000000 under mask 0000000f (at 797769000)
  BENCH FAIL: STATUS 3 us after the reset of lane 3 ended 12 slots behind the merge reads 00000008, expected 00000000 under mask 0000000f (at 847369000)
  BENCH FAIL: STATUS 00000008 after 15 clears that healthy lanes end at every beat of their slot (at 1126957000)

So watchdog_marker (fault W1), watchdog_late and the stale-lane step (W2),
watchdog_clear (W3), drain (W4) and offset_change (W5) each fail on release
1.5's RTL, and all pass on release 1.6's in signoff_full_13 and release_8.

Decks on the release GDS
------------------------

Both decks ran on the GDS of the same build, beside the record run, with
make told to take the GDS and the database as they stood (``-o``), so that
they rebuilt nothing::

  make drc-extra: PASS  drc          3 of 3 items passed, 7307 s   (121.8 minutes)
  make antenna-strict: strict antenna deck: 0 markers in build/antenna_strict/antenna.lyrdb   (88.2 minutes)

The kit's extra rules found no marker (1,231 Pad.fR markers inside the I/O
cells noted and not counted, as in the main deck), and the stricter antenna
deck, which counts only diodes as protection, found none either.

Post steps
----------

The post steps ran on the same build once the record run's sign-off had
ended, while its own checks ran, from a second checkout of commit 85183c4 whose build folder is the same, on
a copy of signoff_full_13's reports kept outside the build and with a
checks folder of their own: ``make fill-timing`` (the fill bound: +0.596 ns
setup and +0.128 ns hold), ``make gating-slack`` (+0.987 ns setup and
+0.300 ns hold at the 131 clock gates' enables), ``make io-slack`` (lane
inputs worst setup +3.658 ns at lane0_data[0], hold +0.846 ns at
lane1_frame), ``make hold-cells`` (537, 554 and 262 cells, 1,353 in all),
``make hold-cause`` (801 cells between two gates' registers), ``make
hold-trees``, ``make flow-vs-signoff`` (the flow's ECO read setup 40.5 ps
above sign-off and hold 58.2 ps below it at slow in func), ``make pictures``
and ``make pad-table LAYOUT_RUN=routing_13``. The receiver check without
the push-out ran on the same copy (+0.434 ns setup at slow, +0.281 ns hold
at fast). ``make power-loads`` ran beside the record run's sign-off.

Hand-off
--------

``make handoff LAYOUT_RUN=routing_13 SIGNOFF_RUN=release_8`` drew the drop
maps and wrote the hot-spot log from release_8 and gathered the hand-off from
the same build, in the second checkout of commit 85183c4 after the release
run's sign-off had ended and while its own checks ran (2.9 minutes)::

  hand-off: 23 files, layout run routing_13, sign-off run release_8, SIGNOFF PASS, commit 85183c4

The GDS has SHA-256
b49b086aaeef1915d2b7218947541fbc87074834ca1b85ab97153291cef0f390 and the
sign-off database
39ab415fc8183cb944b820cadb98f0211823ccacd05d1c07db6c692d245078da, as the
manifest gives them. ``make handoff-docs`` copied the maps and the hot-spot
log (12 hot spots, 6 on VDD and 6 on VSS, all cleared, 30 straps widened;
worst drop at 1.25 times the virus power 7.27 mV on VDD and 5.57 mV on VSS)
into the repository from that build; ``make pictures`` and ``make pad-table
LAYOUT_RUN=routing_13`` wrote the layout picture and the pad table from it.
