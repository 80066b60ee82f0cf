Third full sign-off run
=======================

The whole configuration ran on the layout of routing_4 (commit 88ca9f0), with
the extra DRC rules left out, after the electrical fixes of the test_mode tree
and the core_clk pad. Every check passed but the two items that stand in
signoff/pending::

  PASS  electrical   37 of 37 items passed, 166 s
  PASS  slack        72 of 72 items passed, 172 s
  PASS  crossings    11 of 11 items passed, 157 s
  PASS  gatesim      24 of 24 items passed, 301 s
  PASS  mutants      3 of 3 items passed, 403 s
  PASS  ir           2 of 2 items passed, 643 s
  OPEN  routing      5 of 6 items passed, 665 s
        fail top_layer: 64 nets above Metal5: core_clk on TopMetal2 at 1473.000 141.500 um, ...
  OPEN  drc          3 of 8 items passed, 1676 s
        fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
        fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...'
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF OPEN ascolite (not signed off): 28 passed; open: routing, drc

Lock, design, size, placement, bench, structure, grid, antenna, equiv,
parasitics, macros, corners, coverage, constrained, clocks, exceptions, sdc,
power, rtl, LVS and goals passed as well.

==========================================  ===============  ===============
Figure                                      signoff_full_2   signoff_full_3
==========================================  ===============  ===============
Setup slack, worst mode and corner (ns)     0.542            0.672
Hold slack, worst mode and corner (ns)      0.027            0.063
Electrical items over a limit               4                0
Cells from synthesis                        56,552           56,552
Placed cells                                68,120           67,977
Power of the virus run (mW)                 166.0            165.8
Worst static drop at virus power (mV)       8.05             8.03
Lines and branches covered (%)              99.1, 98.4       99.1, 98.4
Mutants caught, all and control (%)         90, 95           90, 95
==========================================  ===============  ===============

The drop at 1.25 times the virus power is 10.04 mV, 0.84% of 1.2 V, against
the 2% limit. The density items are unchanged from signoff_full_2, since the
fill did not change.
