Release run of release 1.3
==========================

Release 1.3 was signed off by ``make signoff SIGNOFF_FLAGS=--release`` on the
build of layout run routing_9, in the same checkout that had built it for
sign-off run signoff_full_9, moved to commit d5c1708. The commits between
them add the figures of signoff_full_9 to ``runs/signoff.csv`` and the
gating-slack report with its bad case, which no stage reads. Every stage's
signature matched, so make rebuilt nothing, and the command ran the whole
sign-off with the release bars and then the project's own checks. It ended
SIGNOFF PASS, with the record check comparing every figure with
signoff_full_9, and every own check passed (exit status 0, 66.0 minutes)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 16 s
  PASS  structure    7 of 7 items passed, 49 s
  PASS  placement    3 of 3 items passed, 49 s
  PASS  antenna      1 of 1 items passed, 102 s
  PASS  bench        17 of 17 items passed, 156 s
  PASS  parasitics   3 of 3 items passed, 197 s
  PASS  electrical   37 of 37 items passed, 204 s
  PASS  slack        72 of 72 items passed, 222 s
  PASS  corners      18 of 18 items passed, 227 s
  PASS  equiv        6 of 6 items passed, 235 s
  PASS  grid         11 of 11 items passed, 248 s
  PASS  crossings    13 of 13 items passed, 250 s
  PASS  coverage     3 of 3 items passed, 271 s
  PASS  exceptions   3 of 3 items passed, 341 s
  PASS  clocks       26 of 26 items passed, 341 s
  PASS  constrained  33 of 33 items passed, 341 s
  PASS  sdc          40 of 40 items passed, 342 s
  PASS  macros       15 of 15 items passed, 447 s
  PASS  gatesim      24 of 24 items passed, 502 s
  PASS  power        5 of 5 items passed, 672 s
  PASS  mutants      3 of 3 items passed, 728 s
  PASS  rtl          7 of 7 items passed, 1109 s
  PASS  ir           2 of 2 items passed, 1123 s
  PASS  routing      5 of 5 items passed, 1776 s
  PASS  drc          3 of 3 items passed, 2855 s
  PASS  lvs          27 of 27 items passed, 3317 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS ascolite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of signoff_full_9: setup +0.947 ns, hold +0.129 ns,
123.2 mW. The drc check left out the kit's extra rules, as it does for a
release of over 10,000 cells, and noted the Pad.fR markers where a bond pad
meets its I/O cell without counting them.

Decks on the release GDS
------------------------

Both decks ran on the release GDS of the same build, beside the release run,
with make told to take the GDS and the database as they stood (``-o``), so
that they rebuilt nothing::

  make drc-extra: PASS  drc          3 of 3 items passed, 5519 s   (92.0 minutes)
  make antenna-strict: strict antenna deck: 0 markers in build/antenna_strict/antenna.lyrdb   (76.1 minutes)

The kit's extra rules found no marker, and the stricter antenna deck, which
counts only diodes as protection, found none either. ``make power-loads``
(run record Clock gating), ``make fill-timing``, ``make io-slack``, ``make
flow-vs-signoff``, ``make hold-cells``, ``make hold-trees`` and ``make
gating-slack`` ran on the same build with the copy of signoff_full_9's reports
(run records Layout run routing_9 and Clock gating).

Hand-off
--------

``make handoff LAYOUT_RUN=routing_9 SIGNOFF_RUN=release_4`` drew the drop
maps and wrote the hot-spot log from release_4 and gathered the hand-off from
the same build::

  hand-off: 23 files, layout run routing_9, sign-off run release_4, SIGNOFF PASS, commit d5c1708

The GDS has SHA-256
592a453a9baf3bca3d3c18cf317d6ca0d319a6f0818d6e5de0f0bdb9798650d9 and the
sign-off database
fab3865f9d5c2d1b92cbfa806e63fa5c58d8ca87f828900f11cbe4b4c6c54576, as the
manifest gives them. ``make handoff-docs``, ``make pictures`` and ``make
pad-table LAYOUT_RUN=routing_9`` copied the maps, the hot-spot log (17 hot
spots, all cleared), the layout pictures and the pad table into the
repository from that build.
