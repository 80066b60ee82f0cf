Second full sign-off run
========================

The whole configuration ran on the layout of routing_3, with the extra DRC
rules left out and with ``--record``. The lines that decided the next steps::

  PASS  crossings    11 of 11 items passed, 201 s
  FAIL  electrical   33 of 37 items passed, 294 s
  PASS  slack        72 of 72 items passed, 307 s
  PASS  clocks       26 of 26 items passed, 431 s
  PASS  power        5 of 5 items passed, 530 s
  PASS  ir           2 of 2 items passed, 767 s
  OPEN  routing      5 of 6 items passed
        fail top_layer: 64 nets above Metal5: core_clk on TopMetal2 at 1473.000 141.500 um, ...

Lock, design, size, placement, bench, structure, antenna, grid, coverage,
equiv, parasitics, corners, macros, constrained, exceptions, sdc, gatesim,
mutants and rtl passed too. The listed offset of the lane capture flops and
the board load of the output pads cleared the clocks and pad items of the
first run, and the crossing entries cleared crossings.

DRC found no marker in the front-end, back-end and well rule sets. Of the
density rules, Activ and GatPoly now pass with the fill on the stand-in::

  Activ      Density % = 40.48%  [Min = 35.00%,  Max = 55.00%]
  GatPoly    Density % = 19.08%  [Min = 15.00%]
  Metal2     Density % = 34.68%  [Min = 35.00%,  Max = 60.00%]

The 32 density markers left are M2.j (global Metal2) and M2Fil.h to M5Fil.h
(6 to 9 windows each), all of metal. They stand in signoff/pending.

LVS compared every pin of every instance with the database and passed, with
the process monitor as a black box (no transistors drawn)::

  PASS  lvs          25 of 25 items passed, 2483 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ascolite (not signed off): 26 passed; failed: electrical; open: routing, drc

The run took about 44 minutes, and LVS alone 41 beside the other checks. Its
figures (setup slack 0.542 ns, hold slack 0.027 ns, power 166 mW, 56,552
cells from synthesis) stand in runs/signoff.csv.

The electrical miss (eight pins of the test_mode tree) and the slow edge of
the core_clk pad found after it were mended in routing_4, which a run of
electrical, slack, clocks and routing checked. The whole configuration has
not run on routing_4.
