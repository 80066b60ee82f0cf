Release run of release 1.2
==========================

Release 1.2 was signed off by ``make signoff SIGNOFF_FLAGS=--release`` on the
build of layout run routing_8, in the same checkout that had built it for
sign-off run signoff_full_8, moved to commit fcc690f. That commit adds only the
figures of signoff_full_8 to ``runs/signoff.csv``, which no stage reads.
Every stage's signature matched, so make rebuilt nothing, and the command ran
the whole sign-off with the release bars and then the project's own checks.
It ended SIGNOFF PASS, with the record check comparing every figure with
signoff_full_8, and every own check passed (exit status 0, 60.8 minutes)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  placement    3 of 3 items passed, 31 s
  PASS  bench        17 of 17 items passed, 41 s
  PASS  structure    7 of 7 items passed, 48 s
  PASS  antenna      1 of 1 items passed, 74 s
  PASS  grid         11 of 11 items passed, 118 s
  PASS  equiv        6 of 6 items passed, 200 s
  PASS  crossings    13 of 13 items passed, 206 s
  PASS  macros       15 of 15 items passed, 220 s
  PASS  parasitics   3 of 3 items passed, 234 s
  PASS  electrical   37 of 37 items passed, 236 s
  PASS  coverage     3 of 3 items passed, 237 s
  PASS  corners      18 of 18 items passed, 248 s
  PASS  slack        72 of 72 items passed, 250 s
  PASS  mutants      3 of 3 items passed, 378 s
  PASS  clocks       26 of 26 items passed, 392 s
  PASS  constrained  33 of 33 items passed, 393 s
  PASS  exceptions   3 of 3 items passed, 393 s
  PASS  sdc          40 of 40 items passed, 394 s
  PASS  gatesim      24 of 24 items passed, 444 s
  PASS  power        5 of 5 items passed, 578 s
  PASS  rtl          7 of 7 items passed, 1000 s
  PASS  ir           2 of 2 items passed, 1027 s
  PASS  routing      5 of 5 items passed, 1134 s
  PASS  drc          3 of 3 items passed, 2615 s
  PASS  lvs          26 of 26 items passed, 3317 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS ascolite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of signoff_full_8: setup +0.948 ns, hold +0.125 ns,
147.1 mW. The drc check left out the kit's extra rules, as it does for a
release of over 10,000 cells, and noted the 1,228 Pad.fR markers where a bond
pad meets its I/O cell without counting them. The own checks passed on the
final netlist, DEF and GDS as in signoff_full_8::

  scan shift: PASS on build/flow/final/ascolite.v
  targets: 6 passed, 0 failed
  em: PASS (158 s)
  io bounce: pass
  routing layers: pass, 70835 signal nets routed on Metal5 and below
  scan enable: PASS: the SCE pins of 10458 scan flops follow scan_en through buffers, 96 are tied low

Decks on the release GDS
------------------------

``make drc-extra`` and ``make antenna-strict`` ran on the GDS of routing_8
(SHA-256 9ff851a051c0) in the same checkout, beside the release run, once
its build steps had found everything up to date. Both were clean:

=======================  ==================================  ==========
Deck                     Result                              Time
=======================  ==================================  ==========
Extra DRC rules          ``PASS drc 3 of 3 items passed``    87.3 min
Stricter antenna deck    0 markers                           70.0 min
=======================  ==================================  ==========

The extra rules' run noted the same 1,228 Pad.fR markers where a bond pad
meets its I/O cell and did not count them. On routing_7 both decks had been
clean too (run record Extra DRC rules and stricter antenna deck on
routing_7), so no marker needed a fix in the layout.

Steps after the release run
---------------------------

Every step below ran in the same checkout and on the same build, one after
another, after the release run (commit fcc690f, 9.7 minutes in all), and
ended with exit status 0::

  make hotspot-slack-before
  make fill-timing
  make handoff LAYOUT_RUN=routing_8 SIGNOFF_RUN=release_3
  make handoff-docs
  make pictures
  make pad-table LAYOUT_RUN=routing_8
  make cell-count

The hand-off holds 23 files and its manifest, with the logs of its views
beside them: the GDS, both
netlists, the SPEF, SDC, LEF and Liberty views, the six drop maps, the
hot-spot log and the release run's report. The manifest and the log name
both checksums::

  layout run routing_8 (build/flow)
  sign-off run release_3 (build/signoff/full/report.json), SIGNOFF PASS with the release bars
  signed file build/flow/final/ascolite.gds, sha256 9ff851a051c03cc88fd76fd976b8b76066aa411789ffa73343e784939e037d72
  signed file build/flow/final/ascolite_signoff.odb, sha256 03e655c626f13cb1661ff943fb36450f1dd3f7ddd4349ffb9e0efc361d05cbc8
  hot-spot log: written for this database, GDS and sign-off report

The drop maps, the hot-spot log (21 hot spots, all cleared), the pictures,
the pad table and the cell count committed with this record are the copies
that these steps wrote. The port slack, the flow against sign-off, the timer
comparison and the hold cells (run record Layout run routing_8) were taken
on the same build before the release run finished, from a copy of
signoff_full_8's reports made when that run ended, since the release run
writes its own into the folder.
