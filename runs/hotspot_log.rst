.. Written by flow/hotspot_log.py at commit fcc690f, from layout run routing_8 and sign-off run release_3. Edits here are overwritten.

Drop hot spots and grid ECO
===========================

:Layout run: routing_8
:Sign-off run: release_3 (``build/signoff/full``)
:Commit: fcc690f
:Database: ``build/flow/final/ascolite_signoff.odb``, sha256 03e655c626f13cb1661ff943fb36450f1dd3f7ddd4349ffb9e0efc361d05cbc8
:GDS: ``build/flow/final/ascolite.gds``, sha256 9ff851a051c03cc88fd76fd976b8b76066aa411789ffa73343e784939e037d72
:Sign-off report: ``build/signoff/full/report.json``, sha256 47191424ad45a3dad3bd7054e86f53a1b1e40552da1a4a9132beb4f0a26d71df

Hot spots are found by the rule of the specification (Power, Hot spots) on the
drop analysis of the finished layout of layout run routing_8, and the grid ECO
stage widens the supply straps that pass over them. Drops are at 1.25 times the
virus power, from the node voltages of the sign-off's drop check, in these runs:

==============  ==============================  =========================================================================  ===========
Analysis        Node voltages                   Database                                                                   Virus power
==============  ==============================  =========================================================================  ===========
Before the ECO  ``build/signoff/ir_before/ir``  ``build/flow/ir_before/final/ascolite_signoff.odb`` (sha256 ae05c9e5c5df)  90.5 mW
After the ECO   ``build/signoff/full/ir``       ``build/flow/final/ascolite_signoff.odb`` (sha256 03e655c626f1)            90.6 mW
==============  ==============================  =========================================================================  ===========

The database named above is the sign-off database, which the sign-off report
lists as its input and which is handed off. The drop analysis of the sign-off
run reads a copy that the run exports into its own folder and writes again on
every run, which is why the log does not name the copy. The copy that it read,
``build/signoff/full/layout/final.odb``, has the same checksum.

The rule found 7 hot spots on VDD and 14 on VSS. The stage widened the straps
through them from ring to ring, 15 on VDD and 28 on VSS, which changed the worst
drop by -10.0% on VDD and by -22.8% on VSS.

Worst drop of each rail
-----------------------

====  ======  =========  ==============  ================  =====
Rail  Run     Drop (mV)  Share of 1.2 V  Place (um)        Limit
====  ======  =========  ==============  ================  =====
VDD   before  10.79      0.899%          (1107.8, 2147.0)  2%
VDD   after   9.71       0.809%          (1107.8, 2147.0)  2%
VSS   before  7.68       0.640%          (1358.9, 1417.5)  2%
VSS   after   5.93       0.494%          (1160.0, 2143.6)  2%
====  ======  =========  ==============  ================  =====

The sign-off's drop check before the ECO, at the virus power::

  PASS  drop/VDD: 0.71908 % (at most 1.6), 8.63 mV at _057669_ (1120.8, 2147.46)
  PASS  drop/VSS: 0.51192 % (at most 1.6), 6.14 mV at clkbuf_4_0_0_u_pad_core_clk_p2c (1361.24, 1417.2)

The sign-off's drop check after the ECO, at the virus power::

  PASS  drop/VDD: 0.64725 % (at most 1.6), 7.77 mV at _057669_ (1120.8, 2147.46)
  PASS  drop/VSS: 0.39542 % (at most 1.6), 4.75 mV at sram_clock_trunk_5 (1160.04, 2143.64)

Hot spots
---------

Each spot is the node that the rule picked, and its drop is read at that node
in both runs, since no cell moved. A spot is cleared when its drop after the
ECO is below 95% of the rail's worst drop before it. The last column names the
straps of the spot's rail that were widened, by layer and centre line (um).

====  ============  ============  ========================================================================  ===========  ==========  ======  =======  ====================================================
Rail  Spot          Place (um)    Cause                                                                     Before (mV)  After (mV)  Change  Cleared  Widened straps
====  ============  ============  ========================================================================  ===========  ==========  ======  =======  ====================================================
VDD   peak_1        (1108, 2147)  537 um inside the ring between pad feeds                                  10.79        9.71        -10.0%  yes      TopMetal1 x 1070 and 1190, TopMetal2 y 2062 and 2152
VDD   peak_2        (1207, 1497)  827 um inside the ring beside counter bank u_bank2                        10.30        8.81        -14.5%  yes      TopMetal1 x 1190 and 1310, TopMetal2 y 1462 and 1552
VDD   bank_u_bank0  (1217, 575)   counter bank u_bank0 and its update logic 193 um inside the ring          10.13        8.85        -12.6%  yes      TopMetal1 x 1190 and 1310, TopMetal2 y 502 and 592
VDD   bank_u_bank1  (1736, 831)   counter bank u_bank1 and its update logic 449 um inside the ring          9.58         8.08        -15.7%  yes      TopMetal1 x 1700 and 1790, TopMetal2 y 742 and 832
VDD   bank_u_bank2  (1207, 1497)  counter bank u_bank2 and its update logic 827 um inside the ring          10.30        8.81        -14.5%  yes      that of peak_2
VDD   bank_u_bank3  (1857, 1497)  counter bank u_bank3 and its update logic 828 um inside the ring          9.76         8.28        -15.2%  yes      TopMetal1 x 1820 and 1910, TopMetal2 y 1462 and 1552
VDD   northeast     (1725, 1671)  northeast quarter fed across the monitor keep-out 959 um inside the ring  9.44         8.03        -15.0%  yes      that of bank_u_bank3
VSS   peak_1        (1359, 1418)  979 um inside the ring                                                    7.68         5.75        -25.2%  yes      TopMetal1 x 1250 and 1370, TopMetal2 y 1402 and 1492
VSS   peak_2        (2040, 1040)  644 um inside the ring                                                    7.64         5.64        -26.3%  yes      TopMetal1 x 2000 and 2090, TopMetal2 y 1012 and 1042
VSS   peak_3        (1797, 1327)  887 um inside the ring beside counter bank u_bank3                        7.61         5.53        -27.4%  yes      TopMetal1 x 1760 and 1850, TopMetal2 y 1282 and 1372
VSS   peak_4        (1800, 1629)  884 um inside the ring beside counter bank u_bank3                        7.60         5.52        -27.3%  yes      TopMetal1 x 1760 and 1850, TopMetal2 y 1612 and 1642
VSS   peak_5        (1529, 1599)  1085 um inside the ring                                                   7.50         5.50        -26.8%  yes      TopMetal1 x 1490 and 1610, TopMetal2 y 1492 and 1612
VSS   peak_6        (2292, 1385)  393 um inside the ring beside counter bank u_bank3                        7.48         5.47        -26.9%  yes      TopMetal1 x 2240 and 2330, TopMetal2 y 1372 and 1402
VSS   peak_7        (2139, 1796)  545 um inside the ring in the northeast quarter                           7.45         5.62        -24.6%  yes      TopMetal1 x 2120 and 2210, TopMetal2 y 1762 and 1852
VSS   peak_8        (1360, 1093)  711 um inside the ring                                                    7.41         5.63        -24.1%  yes      TopMetal1 x 1250 and 1370, TopMetal2 y 1042 and 1132
VSS   peak_9        (1160, 2144)  540 um inside the ring between pad feeds                                  7.38         5.93        -19.7%  yes      TopMetal1 x 1130 and 1250, TopMetal2 y 2122 and 2212
VSS   bank_u_bank0  (1302, 828)   counter bank u_bank0 and its update logic 446 um inside the ring          6.88         5.41        -21.3%  yes      TopMetal1 x 1250 and 1370, TopMetal2 y 802 and 892
VSS   bank_u_bank1  (2080, 873)   counter bank u_bank1 and its update logic 491 um inside the ring          7.46         5.62        -24.6%  yes      that of peak_2
VSS   bank_u_bank2  (1332, 1417)  counter bank u_bank2 and its update logic 952 um inside the ring          7.67         5.74        -25.2%  yes      that of peak_1
VSS   bank_u_bank3  (2045, 1047)  counter bank u_bank3 and its update logic 639 um inside the ring          7.63         5.62        -26.3%  yes      that of peak_2
VSS   northeast     (1813, 1629)  northeast quarter fed across the monitor keep-out 871 um inside the ring  7.60         5.52        -27.3%  yes      that of peak_4
====  ============  ============  ========================================================================  ===========  ==========  ======  =======  ====================================================

Grid edits
----------

Every widened strap keeps 5 um to every other shape on its layer, which
covers the TopMetal2 wide-line rule, and every crossing of a widened strap
with a line of its own net takes a TopVia2 array that fills the crossing.

====  =========  =========  ==========  ============  ============  =================================
Rail  Layer      Line (um)  Width (um)  Widened (um)  TopVia2 cuts  Spots
====  =========  =========  ==========  ============  ============  =================================
VDD   TopMetal1  1070.16    4 to 20     2372.0        164 to 1460   peak_1
VDD   TopMetal1  1190.16    4 to 20     2372.0        164 to 1460   peak_1 peak_2 bank_u_bank0
VDD   TopMetal2  2061.78    4 to 20     2304.0        108 to 1100   peak_1
VDD   TopMetal2  2151.78    4 to 20     2374.0        128 to 1200   peak_1
VDD   TopMetal1  1310.16    4 to 20     2372.0        164 to 1460   peak_2 bank_u_bank0
VDD   TopMetal2  1461.78    4 to 20     2304.0        108 to 1100   peak_2 bank_u_bank3
VDD   TopMetal2  1551.78    4 to 20     2314.0        108 to 1100   peak_2 bank_u_bank3
VDD   TopMetal2  501.78     4 to 20     2304.0        108 to 1100   bank_u_bank0
VDD   TopMetal2  591.78     4 to 20     2329.0        108 to 1100   bank_u_bank0
VDD   TopMetal1  1700.16    4 to 20     2302.5        144 to 1360   bank_u_bank1
VDD   TopMetal1  1790.16    4 to 20     2372.0        164 to 1460   bank_u_bank1
VDD   TopMetal2  741.78     4 to 20     2304.0        108 to 1100   bank_u_bank1
VDD   TopMetal2  831.78     4 to 20     2344.0        108 to 1100   bank_u_bank1
VDD   TopMetal1  1820.16    4 to 20     2302.5        144 to 1360   bank_u_bank3
VDD   TopMetal1  1910.16    4 to 20     2372.0        164 to 1460   bank_u_bank3
VSS   TopMetal1  1250.16    4 to 20     2372.0        164 to 2020   peak_1 peak_8 peak_9 bank_u_bank0
VSS   TopMetal1  1370.16    4 to 20     2372.0        164 to 2020   peak_1 peak_8 bank_u_bank0
VSS   TopMetal2  1401.78    4 to 20     2304.0        108 to 1580   peak_1 peak_6
VSS   TopMetal2  1491.78    4 to 20     2344.0        128 to 1680   peak_1 peak_5
VSS   TopMetal1  2000.16    4 to 20     2302.5        144 to 1920   peak_2
VSS   TopMetal1  2090.16    4 to 20     2372.0        164 to 2020   peak_2
VSS   TopMetal2  1011.78    4 to 20     2344.0        128 to 1680   peak_2
VSS   TopMetal2  1041.78    4 to 20     2304.0        108 to 1580   peak_2 peak_8
VSS   TopMetal1  1760.16    4 to 20     2302.9        144 to 1920   peak_3 peak_4
VSS   TopMetal1  1850.16    4 to 20     2372.0        164 to 2020   peak_3 peak_4
VSS   TopMetal2  1281.78    4 to 20     2304.0        108 to 1580   peak_3
VSS   TopMetal2  1371.78    4 to 20     2344.0        118 to 1630   peak_3 peak_6
VSS   TopMetal2  1611.78    4 to 20     2314.0        108 to 1580   peak_4 peak_5
VSS   TopMetal2  1641.78    4 to 20     2304.0        108 to 1580   peak_4
VSS   TopMetal1  1490.16    4 to 20     2372.0        164 to 2020   peak_5
VSS   TopMetal1  1610.16    4 to 20     2372.0        164 to 2020   peak_5
VSS   TopMetal1  2240.16    4 to 20     2302.5        144 to 1920   peak_6
VSS   TopMetal1  2330.16    4 to 20     2372.0        164 to 2020   peak_6
VSS   TopMetal1  2120.16    4 to 20     2302.5        144 to 1920   peak_7
VSS   TopMetal1  2210.16    4 to 20     2372.0        164 to 2020   peak_7
VSS   TopMetal2  1761.78    4 to 20     2304.0        108 to 1580   peak_7
VSS   TopMetal2  1851.78    4 to 20     2344.0        118 to 1630   peak_7
VSS   TopMetal2  1131.78    4 to 20     2329.0        118 to 1630   peak_8
VSS   TopMetal1  1130.16    4 to 20     2372.0        164 to 2020   peak_9
VSS   TopMetal2  2121.78    4 to 20     2304.0        108 to 1580   peak_9
VSS   TopMetal2  2211.78    4 to 20     2314.0        108 to 1580   peak_9
VSS   TopMetal2  801.78     4 to 20     2304.0        108 to 1580   bank_u_bank0
VSS   TopMetal2  891.78     4 to 20     2344.0        118 to 1630   bank_u_bank0
====  =========  =========  ==========  ============  ============  =================================

From the stage's log::

  grid eco: 21 hot spots
  grid eco: VDD 424 crossings from 1768 to 13320 TopVia2 cuts
  grid eco: VSS 704 crossings from 2972 to 30460 TopVia2 cuts
  grid eco: router rule check of 43 touched strips: 0 markers before, 0 after

Timing near the hot spots
-------------------------

Worst setup and hold slack (ns) of the endpoints within 120 um of each spot, over
every mode and corner of the sign-off's timing tables (before: 12 tables in build/signoff/slack_before/timing; after: 12 tables in build/signoff/full/timing).

====  ============  ============  ===========  ===========  ===========
Rail  Spot          Setup before  Setup after  Hold before  Hold after
====  ============  ============  ===========  ===========  ===========
VDD   peak_1        2.094         2.086        0.166        0.166
VDD   peak_2        1.794         1.790        0.163        0.163
VDD   bank_u_bank0  1.680         1.655        0.159        0.159
VDD   bank_u_bank1  1.346         1.320        0.151        0.152
VDD   bank_u_bank2  1.794         1.790        0.163        0.163
VDD   bank_u_bank3  1.365         1.351        0.161        0.160
VDD   northeast     1.365         1.346        0.151        0.150
VSS   peak_1        0.963         0.958        0.167        0.167
VSS   peak_2        1.345         1.320        0.161        0.161
VSS   peak_3        1.365         1.351        0.170        0.170
VSS   peak_4        1.429         1.416        0.151        0.150
VSS   peak_5        1.433         1.414        0.162        0.160
VSS   peak_6        no endpoint   no endpoint  no endpoint  no endpoint
VSS   peak_7        1.336         1.321        0.175        0.177
VSS   peak_8        1.280         1.251        0.159        0.159
VSS   peak_9        2.087         2.079        0.166        0.166
VSS   bank_u_bank0  1.511         1.484        0.150        0.149
VSS   bank_u_bank1  1.345         1.320        0.155        0.155
VSS   bank_u_bank2  0.963         0.958        0.163        0.163
VSS   bank_u_bank3  1.345         1.320        0.161        0.161
VSS   northeast     1.429         1.416        0.151        0.150
====  ============  ============  ===========  ===========  ===========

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
drop (blue) to the rail's worst drop of either run (red), 10.79 mV on VDD and
7.68 mV on VSS, at 1.25 times the virus power. Crosses mark the hot spots.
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
