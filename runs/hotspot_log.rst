.. Written by flow/hotspot_log.py at commit d5c1708, from layout run routing_9 and sign-off run release_4. Edits here are overwritten.

Drop hot spots and grid ECO
===========================

:Layout run: routing_9
:Sign-off run: release_4 (``build/signoff/full``)
:Commit: d5c1708
:Database: ``build/flow/final/ascolite_signoff.odb``, sha256 fab3865f9d5c2d1b92cbfa806e63fa5c58d8ca87f828900f11cbe4b4c6c54576
:GDS: ``build/flow/final/ascolite.gds``, sha256 592a453a9baf3bca3d3c18cf317d6ca0d319a6f0818d6e5de0f0bdb9798650d9
:Sign-off report: ``build/signoff/full/report.json``, sha256 20ad898897cbaf0172ec2c5f9312f089a04df1408877a9ff56b59f253195516c

Hot spots are found by the rule of the specification (Power, Hot spots) on the
drop analysis of the finished layout of layout run routing_9, and the grid ECO
stage widens the supply straps that pass over them. Drops are at 1.25 times the
virus power, from the node voltages of the sign-off's drop check, in these runs:

==============  ==============================  =========================================================================  ===========
Analysis        Node voltages                   Database                                                                   Virus power
==============  ==============================  =========================================================================  ===========
Before the ECO  ``build/signoff/ir_before/ir``  ``build/flow/ir_before/final/ascolite_signoff.odb`` (sha256 3d7f78815837)  63.2 mW
After the ECO   ``build/signoff/full/ir``       ``build/flow/final/ascolite_signoff.odb`` (sha256 fab3865f9d5c)            63.3 mW
==============  ==============================  =========================================================================  ===========

The database named above is the sign-off database, which the sign-off report
lists as its input and which is handed off. The drop analysis of the sign-off
run reads a copy that the run exports into its own folder and writes again on
every run, which is why the log does not name the copy. The copy that it read,
``build/signoff/full/layout/final.odb``, has the same checksum.

The rule found 6 hot spots on VDD and 11 on VSS. The stage widened the straps
through them from ring to ring, 17 on VDD and 20 on VSS, which changed the worst
drop by -10.1% on VDD and by -16.7% on VSS.

Worst drop of each rail
-----------------------

====  ======  =========  ==============  ================  =====
Rail  Run     Drop (mV)  Share of 1.2 V  Place (um)        Limit
====  ======  =========  ==============  ================  =====
VDD   before  7.71       0.643%          (1205.3, 1451.5)  2%
VDD   after   6.93       0.578%          (1205.3, 1451.5)  2%
VSS   before  5.32       0.443%          (1464.0, 1357.0)  2%
VSS   after   4.43       0.369%          (1321.9, 2415.4)  2%
====  ======  =========  ==============  ================  =====

The sign-off's drop check before the ECO, at the virus power::

  PASS  drop/VDD: 0.51417 % (at most 1.6), 6.17 mV at clkbuf_4_7__f__00598_ (1212.24, 1452.03)
  PASS  drop/VSS: 0.3545 % (at most 1.6), 4.25 mV at clkbuf_6_3__f_u_pad_core_clk_p2c (1470.48, 1356.63)

The sign-off's drop check after the ECO, at the virus power::

  PASS  drop/VDD: 0.46225 % (at most 1.6), 5.55 mV at clkbuf_4_7__f__00598_ (1212.24, 1452.03)
  PASS  drop/VSS: 0.29525 % (at most 1.6), 3.54 mV at hold18289 (1301.96, 2415.63)

Hot spots
---------

Each spot is the node that the rule picked, and its drop is read at that node
in both runs, since no cell moved. A spot is cleared when its drop after the
ECO is below 95% of the rail's worst drop before it. The last column names the
straps of the spot's rail that were widened, by layer and centre line (um).

====  ============  ============  ========================================================================  ===========  ==========  ======  =======  ====================================================
Rail  Spot          Place (um)    Cause                                                                     Before (mV)  After (mV)  Change  Cleared  Widened straps
====  ============  ============  ========================================================================  ===========  ==========  ======  =======  ====================================================
VDD   peak_1        (1205, 1452)  825 um inside the ring beside counter bank u_bank2                        7.71         6.93        -10.1%  yes      TopMetal1 x 1190 and 1310, TopMetal2 y 1432 and 1462
VDD   bank_u_bank0  (1210, 748)   counter bank u_bank0 and its update logic 367 um inside the ring          7.29         6.43        -11.7%  yes      TopMetal1 x 1190 and 1310, TopMetal2 y 742 and 832
VDD   bank_u_bank1  (1847, 650)   counter bank u_bank1 and its update logic 268 um inside the ring          6.44         5.62        -12.6%  yes      TopMetal1 x 1820 and 1910, TopMetal2 y 622 and 712
VDD   bank_u_bank2  (1205, 1452)  counter bank u_bank2 and its update logic 825 um inside the ring          7.71         6.93        -10.1%  yes      that of peak_1
VDD   bank_u_bank3  (1731, 1368)  counter bank u_bank3 and its update logic 953 um inside the ring          6.39         5.56        -12.9%  yes      TopMetal1 x 1700 and 1790, TopMetal2 y 1342 and 1432
VDD   northeast     (2088, 1859)  northeast quarter fed across the monitor keep-out 596 um inside the ring  6.56         5.98        -8.8%   yes      TopMetal1 x 2060 and 2150, TopMetal2 y 1822 and 1912
VSS   peak_1        (1464, 1357)  975 um inside the ring                                                    5.32         4.24        -20.3%  yes      TopMetal1 x 1370 and 1490, TopMetal2 y 1282 and 1372
VSS   peak_2        (1513, 972)   590 um inside the ring                                                    5.28         4.24        -19.7%  yes      TopMetal1 x 1490 and 1610, TopMetal2 y 922 and 1012
VSS   peak_3        (1205, 1455)  825 um inside the ring beside counter bank u_bank2                        5.24         4.19        -20.1%  yes      TopMetal1 x 1130 and 1250, TopMetal2 y 1402 and 1492
VSS   peak_4        (1827, 1584)  858 um inside the ring beside counter bank u_bank3                        5.17         4.14        -19.8%  yes      TopMetal1 x 1760 and 1850, TopMetal2 y 1492 and 1612
VSS   peak_5        (1516, 707)   325 um inside the ring between pad feeds                                  5.11         4.34        -15.1%  yes      TopMetal1 x 1490 and 1610, TopMetal2 y 682 and 772
VSS   peak_6        (2292, 1385)  393 um inside the ring beside counter bank u_bank3                        5.08         4.04        -20.5%  yes      TopMetal1 x 2240 and 2330, TopMetal2 y 1372 and 1402
VSS   bank_u_bank0  (1331, 866)   counter bank u_bank0 and its update logic 484 um inside the ring          4.85         3.94        -18.8%  yes      that of peak_2
VSS   bank_u_bank1  (1770, 835)   counter bank u_bank1 and its update logic 454 um inside the ring          4.92         3.95        -19.8%  yes      TopMetal1 x 1760 and 1850, TopMetal2 y 802 and 892
VSS   bank_u_bank2  (1205, 1455)  counter bank u_bank2 and its update logic 825 um inside the ring          5.24         4.19        -20.1%  yes      that of peak_3
VSS   bank_u_bank3  (1832, 1584)  counter bank u_bank3 and its update logic 852 um inside the ring          5.17         4.14        -19.8%  yes      that of peak_4
VSS   northeast     (1832, 1584)  northeast quarter fed across the monitor keep-out 852 um inside the ring  5.17         4.14        -19.8%  yes      that of peak_4
====  ============  ============  ========================================================================  ===========  ==========  ======  =======  ====================================================

Grid edits
----------

Every widened strap keeps 5 um to every other shape on its layer, which
covers the TopMetal2 wide-line rule, and every crossing of a widened strap
with a line of its own net takes a TopVia2 array that fills the crossing.

====  =========  =========  ==========  ============  ============  ====================
Rail  Layer      Line (um)  Width (um)  Widened (um)  TopVia2 cuts  Spots
====  =========  =========  ==========  ============  ============  ====================
VDD   TopMetal1  1190.16    4 to 20     2372.0        164 to 1540   peak_1 bank_u_bank0
VDD   TopMetal1  1310.16    4 to 20     2372.0        164 to 1540   peak_1 bank_u_bank0
VDD   TopMetal2  1431.78    4 to 20     2329.0        108 to 1180   peak_1 bank_u_bank3
VDD   TopMetal2  1461.78    4 to 20     2304.0        108 to 1180   peak_1
VDD   TopMetal2  741.78     4 to 20     2304.0        108 to 1180   bank_u_bank0
VDD   TopMetal2  831.78     4 to 20     2344.0        108 to 1180   bank_u_bank0
VDD   TopMetal1  1820.16    4 to 20     2302.5        144 to 1440   bank_u_bank1
VDD   TopMetal1  1910.16    4 to 20     2372.0        164 to 1540   bank_u_bank1
VDD   TopMetal2  621.78     4 to 20     2304.0        108 to 1180   bank_u_bank1
VDD   TopMetal2  711.78     4 to 20     2344.0        118 to 1230   bank_u_bank1
VDD   TopMetal1  1700.16    4 to 20     2302.5        144 to 1440   bank_u_bank3
VDD   TopMetal1  1790.16    4 to 20     2372.0        164 to 1540   bank_u_bank3
VDD   TopMetal2  1341.78    4 to 20     2304.0        108 to 1180   bank_u_bank3
VDD   TopMetal1  2060.16    4 to 20     2302.5        144 to 1440   northeast
VDD   TopMetal1  2150.16    4 to 20     2372.0        164 to 1540   northeast
VDD   TopMetal2  1821.78    4 to 20     2304.0        108 to 1180   northeast
VDD   TopMetal2  1911.78    4 to 20     2329.0        108 to 1180   northeast
VSS   TopMetal1  1370.16    4 to 20     2372.0        164 to 1700   peak_1
VSS   TopMetal1  1490.16    4 to 20     2372.0        164 to 1700   peak_1 peak_2 peak_5
VSS   TopMetal2  1281.78    4 to 20     2304.0        108 to 1260   peak_1
VSS   TopMetal2  1371.78    4 to 20     2344.0        118 to 1310   peak_1 peak_6
VSS   TopMetal1  1610.16    4 to 20     2372.0        164 to 1700   peak_2 peak_5
VSS   TopMetal2  921.78     4 to 20     2304.0        108 to 1260   peak_2
VSS   TopMetal2  1011.78    4 to 20     2344.0        128 to 1360   peak_2
VSS   TopMetal1  1130.16    4 to 20     2372.0        164 to 1700   peak_3
VSS   TopMetal1  1250.16    4 to 20     2372.0        164 to 1700   peak_3
VSS   TopMetal2  1401.78    4 to 20     2304.0        108 to 1260   peak_3 peak_6
VSS   TopMetal2  1491.78    4 to 20     2344.0        128 to 1360   peak_3 peak_4
VSS   TopMetal1  1760.16    4 to 20     2302.9        144 to 1600   peak_4 bank_u_bank1
VSS   TopMetal1  1850.16    4 to 20     2372.0        164 to 1700   peak_4 bank_u_bank1
VSS   TopMetal2  1611.78    4 to 20     2314.0        108 to 1260   peak_4
VSS   TopMetal2  681.78     4 to 20     2304.0        108 to 1260   peak_5
VSS   TopMetal2  771.78     4 to 20     2314.0        108 to 1260   peak_5
VSS   TopMetal1  2240.16    4 to 20     2302.5        144 to 1600   peak_6
VSS   TopMetal1  2330.16    4 to 20     2372.0        164 to 1700   peak_6
VSS   TopMetal2  801.78     4 to 20     2304.0        108 to 1260   bank_u_bank1
VSS   TopMetal2  891.78     4 to 20     2344.0        118 to 1310   bank_u_bank1
====  =========  =========  ==========  ============  ============  ====================

From the stage's log::

  grid eco: 17 hot spots
  grid eco: VDD 470 crossings from 1946 to 15490 TopVia2 cuts
  grid eco: VSS 542 crossings from 2288 to 19360 TopVia2 cuts
  grid eco: router rule check of 37 touched strips: 0 markers before, 0 after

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
drop (blue) to the rail's worst drop of either run (red), 7.71 mV on VDD and
5.32 mV on VSS, at 1.25 times the virus power. Crosses mark the hot spots.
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
