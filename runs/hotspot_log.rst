.. Written by flow/hotspot_log.py at commit 83c4e74, from layout run routing_12 and sign-off run release_7. Edits here are overwritten.

Drop hot spots and grid ECO
===========================

:Layout run: routing_12
:Sign-off run: release_7 (``build/signoff/full``)
:Commit: 83c4e74
:Database: ``build/flow/final/ascolite_signoff.odb``, sha256 6604b223781dc352c7981726806099d66a8ae298314d8177ec1de6804999a0e5
:GDS: ``build/flow/final/ascolite.gds``, sha256 419202c7515db120524ecbf7a7798a320333e3103c39b3c8bdccfa7a8c06c1d0
:Sign-off report: ``build/signoff/full/report.json``, sha256 df56ca5175073c104a24780f79eabd7a488c5cb597d3332232228a8180185276

Hot spots are found by the rule of the specification (Power, Hot spots) on the
drop analysis of the finished layout of layout run routing_12, and the grid ECO
stage widens the supply straps that pass over them. Drops are at 1.25 times the
virus power, from the node voltages of the sign-off's drop check, in these runs:

==============  ==============================  =========================================================================  ===========
Analysis        Node voltages                   Database                                                                   Virus power
==============  ==============================  =========================================================================  ===========
Before the ECO  ``build/signoff/ir_before/ir``  ``build/flow/ir_before/final/ascolite_signoff.odb`` (sha256 5222d066cd39)  62.3 mW
After the ECO   ``build/signoff/full/ir``       ``build/flow/final/ascolite_signoff.odb`` (sha256 6604b223781d)            62.3 mW
==============  ==============================  =========================================================================  ===========

The database named above is the sign-off database, which the sign-off report
lists as its input and which is handed off. The drop analysis of the sign-off
run reads a copy that the run exports into its own folder and writes again on
every run, which is why the log does not name the copy. The copy that it read,
``build/signoff/full/layout/final.odb``, has the same checksum.

The rule found 9 hot spots on VDD and 6 on VSS. The stage widened the straps
through them from ring to ring, 20 on VDD and 13 on VSS, which changed the worst
drop by -12.9% on VDD and by -13.2% on VSS.

Worst drop of each rail
-----------------------

====  ======  =========  ==============  ================  =====
Rail  Run     Drop (mV)  Share of 1.2 V  Place (um)        Limit
====  ======  =========  ==============  ================  =====
VDD   before  7.11       0.593%          (1106.2, 1806.8)  2%
VDD   after   6.20       0.516%          (1106.2, 1806.8)  2%
VSS   before  5.46       0.455%          (1812.5, 1357.0)  2%
VSS   after   4.74       0.395%          (1812.5, 1357.0)  2%
====  ======  =========  ==============  ================  =====

The sign-off's drop check before the ECO, at the virus power::

  PASS  drop/VDD: 0.47417 % (at most 1.6), 5.69 mV at u_window.g_entry[14].crystal_q[7]$_DFF_P_ (1114.99, 1806.35)
  PASS  drop/VSS: 0.36425 % (at most 1.6), 4.37 mV at clkbuf_6_1_0_u_pad_core_clk_p2c (1801.88, 1356.72)

The sign-off's drop check after the ECO, at the virus power::

  PASS  drop/VDD: 0.41308 % (at most 1.6), 4.96 mV at u_window.g_entry[14].crystal_q[1]$_DFF_P_ (1131.89, 1806.35)
  PASS  drop/VSS: 0.31617 % (at most 1.6), 3.79 mV at clkbuf_6_1_0_u_pad_core_clk_p2c (1801.88, 1356.72)

Hot spots
---------

Each spot is the node that the rule picked, and its drop is read at that node
in both runs, since no cell moved. A spot is cleared when its drop after the
ECO is below 95% of the rail's worst drop before it. The last column names the
straps of the spot's rail that were widened, by layer and centre line (um).

====  ============  ============  ========================================================================  ===========  ==========  ======  =======  ====================================================
Rail  Spot          Place (um)    Cause                                                                     Before (mV)  After (mV)  Change  Cleared  Widened straps
====  ============  ============  ========================================================================  ===========  ==========  ======  =======  ====================================================
VDD   peak_1        (1106, 1807)  726 um inside the ring                                                    7.11         6.20        -12.9%  yes      TopMetal1 x 1070 and 1190, TopMetal2 y 1792 and 1822
VDD   peak_2        (1207, 1263)  827 um inside the ring beside counter bank u_bank2                        7.02         5.89        -16.1%  yes      TopMetal1 x 1190 and 1310, TopMetal2 y 1222 and 1312
VDD   peak_3        (1488, 1716)  922 um inside the ring                                                    6.83         5.83        -14.6%  yes      TopMetal1 x 1430 and 1550, TopMetal2 y 1702 and 1792
VDD   peak_4        (1735, 1081)  699 um inside the ring beside counter bank u_bank3                        6.76         5.62        -16.9%  yes      TopMetal1 x 1700 and 1790, TopMetal2 y 1072 and 1102
VDD   bank_u_bank0  (1217, 718)   counter bank u_bank0 and its update logic 336 um inside the ring          6.37         5.41        -15.1%  yes      TopMetal1 x 1190 and 1310, TopMetal2 y 712 and 742
VDD   bank_u_bank1  (2132, 877)   counter bank u_bank1 and its update logic 495 um inside the ring          6.47         5.41        -16.4%  yes      TopMetal1 x 2060 and 2150, TopMetal2 y 862 and 952
VDD   bank_u_bank2  (1207, 1263)  counter bank u_bank2 and its update logic 827 um inside the ring          7.02         5.89        -16.1%  yes      that of peak_2
VDD   bank_u_bank3  (1735, 1081)  counter bank u_bank3 and its update logic 699 um inside the ring          6.76         5.62        -16.9%  yes      that of peak_4
VDD   northeast     (1511, 1716)  northeast quarter fed across the monitor keep-out 923 um inside the ring  6.82         5.82        -14.6%  yes      that of peak_3
VSS   peak_1        (1800, 1357)  838 um inside the ring beside counter bank u_bank3                        5.46         4.74        -13.2%  yes      TopMetal1 x 1760 and 1850, TopMetal2 y 1282 and 1372
VSS   bank_u_bank0  (1335, 722)   counter bank u_bank0 and its update logic 340 um inside the ring          4.34         3.88        -10.7%  yes      TopMetal1 x 1250 and 1370, TopMetal2 y 682 and 772
VSS   bank_u_bank1  (2048, 813)   counter bank u_bank1 and its update logic 431 um inside the ring          4.73         4.06        -14.1%  yes      TopMetal1 x 2000 and 2090, TopMetal2 y 802 and 892
VSS   bank_u_bank2  (1307, 1266)  counter bank u_bank2 and its update logic 885 um inside the ring          4.86         4.20        -13.6%  yes      TopMetal1 x 1250 and 1370, TopMetal2 y 1252 and 1282
VSS   bank_u_bank3  (1812, 1357)  counter bank u_bank3 and its update logic 826 um inside the ring          5.46         4.74        -13.2%  yes      that of peak_1
VSS   northeast     (1806, 1516)  northeast quarter fed across the monitor keep-out 833 um inside the ring  4.87         4.20        -13.6%  yes      that of peak_1
====  ============  ============  ========================================================================  ===========  ==========  ======  =======  ====================================================

Grid edits
----------

Every widened strap keeps 5 um to every other shape on its layer, which
covers the TopMetal2 wide-line rule, and every crossing of a widened strap
with a line of its own net takes a TopVia2 array that fills the crossing.

====  =========  =========  ==========  ============  ============  ==========================
Rail  Layer      Line (um)  Width (um)  Widened (um)  TopVia2 cuts  Spots
====  =========  =========  ==========  ============  ============  ==========================
VDD   TopMetal1  1070.16    4 to 20     2326.7        168 to 1720   peak_1
VDD   TopMetal1  1190.16    4 to 20     2326.7        168 to 1720   peak_1 peak_2 bank_u_bank0
VDD   TopMetal2  1791.78    4 to 20     2283.4        112 to 1280   peak_1 peak_3
VDD   TopMetal2  1821.78    4 to 20     2258.4        112 to 1280   peak_1
VDD   TopMetal1  1310.16    4 to 20     2326.7        168 to 1720   peak_2 bank_u_bank0
VDD   TopMetal2  1221.78    4 to 20     2258.4        112 to 1280   peak_2
VDD   TopMetal2  1311.78    4 to 20     2283.4        112 to 1280   peak_2
VDD   TopMetal1  1430.16    4 to 20     2326.7        168 to 1720   peak_3
VDD   TopMetal1  1550.16    4 to 20     2326.7        168 to 1720   peak_3
VDD   TopMetal2  1701.78    4 to 20     2258.4        112 to 1280   peak_3
VDD   TopMetal1  1700.16    4 to 20     2257.1        148 to 1620   peak_4
VDD   TopMetal1  1790.16    4 to 20     2326.7        168 to 1720   peak_4
VDD   TopMetal2  1071.78    4 to 20     2313.4        122 to 1330   peak_4
VDD   TopMetal2  1101.78    4 to 20     2258.4        112 to 1280   peak_4
VDD   TopMetal2  711.78     4 to 20     2298.4        122 to 1330   bank_u_bank0
VDD   TopMetal2  741.78     4 to 20     2258.4        112 to 1280   bank_u_bank0
VDD   TopMetal1  2060.16    4 to 20     2257.1        148 to 1620   bank_u_bank1
VDD   TopMetal1  2150.16    4 to 20     2326.7        168 to 1720   bank_u_bank1
VDD   TopMetal2  861.78     4 to 20     2258.4        112 to 1280   bank_u_bank1
VDD   TopMetal2  951.78     4 to 20     2268.4        112 to 1280   bank_u_bank1
VSS   TopMetal1  1760.16    4 to 20     2257.5        148 to 1300   peak_1
VSS   TopMetal1  1850.16    4 to 20     2326.7        168 to 1400   peak_1
VSS   TopMetal2  1281.78    4 to 20     2258.4        112 to 1040   peak_1 bank_u_bank2
VSS   TopMetal2  1371.78    4 to 20     2298.4        122 to 1090   peak_1
VSS   TopMetal1  1250.16    4 to 20     2326.7        168 to 1400   bank_u_bank0 bank_u_bank2
VSS   TopMetal1  1370.16    4 to 20     2326.7        168 to 1400   bank_u_bank0 bank_u_bank2
VSS   TopMetal2  681.78     4 to 20     2258.4        112 to 1040   bank_u_bank0
VSS   TopMetal2  771.78     4 to 20     2268.4        112 to 1040   bank_u_bank0
VSS   TopMetal1  2000.16    4 to 20     2257.1        148 to 1300   bank_u_bank1
VSS   TopMetal1  2090.16    4 to 20     2326.7        168 to 1400   bank_u_bank1
VSS   TopMetal2  801.78     4 to 20     2258.4        112 to 1040   bank_u_bank1
VSS   TopMetal2  891.78     4 to 20     2328.4        132 to 1140   bank_u_bank1
VSS   TopMetal2  1251.78    4 to 20     2268.4        112 to 1040   bank_u_bank2
====  =========  =========  ==========  ============  ============  ==========================

From the stage's log::

  grid eco: 15 hot spots
  grid eco: VDD 558 crossings from 2328 to 19560 TopVia2 cuts
  grid eco: VSS 387 crossings from 1614 to 11430 TopVia2 cuts
  grid eco: router rule check of 33 touched strips: 0 markers before, 0 after

Timing near the hot spots
-------------------------

The worst setup and hold slack near each spot is not given, because the
sign-off's timing tables are missing for one of the runs (before: build/signoff/slack_before/timing does not exist).

Not covered
-----------

This log reads the drop and timing of the two runs only. The kit's DRC and
LVS decks, the TopMetal2 spacing check and the density of the top metals are
judged on the GDS by the whole sign-off run and the project's own checks. The
sign-off's drop check does not judge current density, and it leaves out the
pads' own current and the I/O rails.

Maps
----

The maps of a rail before and after the ECO share one colour scale, from no
drop (blue) to the rail's worst drop of either run (red), 7.11 mV on VDD and
5.46 mV on VSS, at 1.25 times the virus power. Crosses mark the hot spots.
Grey areas hold no node within 15 um. The outlined SRAMs and the process
monitor's keep-out show only their own supply pins. The maps are drawn from
the runs in the first table.

.. figure:: ../doc/ir_VDD_before.png
   :width: 45%

   VDD before the ECO

.. figure:: ../doc/ir_VDD_after.png
   :width: 45%

   VDD after the ECO

.. figure:: ../doc/ir_VSS_before.png
   :width: 45%

   VSS before the ECO

.. figure:: ../doc/ir_VSS_after.png
   :width: 45%

   VSS after the ECO
