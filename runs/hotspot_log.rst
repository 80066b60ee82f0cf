.. Written by flow/hotspot_log.py at commit 85183c4, from layout run routing_13 and sign-off run release_8. Edits here are overwritten.

Drop hot spots and grid ECO
===========================

:Layout run: routing_13
:Sign-off run: release_8 (``build/signoff/full``)
:Commit: 85183c4
:Database: ``build/flow/final/ascolite_signoff.odb``, sha256 39ab415fc8183cb944b820cadb98f0211823ccacd05d1c07db6c692d245078da
:GDS: ``build/flow/final/ascolite.gds``, sha256 b49b086aaeef1915d2b7218947541fbc87074834ca1b85ab97153291cef0f390
:Sign-off report: ``build/signoff/full/report.json``, sha256 462bd928314966ba4c9d82e8a3c63469ec37eeeb7c1ea9ecd1a7331ab05a1369

Hot spots are found by the rule of the specification (Power, Hot spots) on the
drop analysis of the finished layout of layout run routing_13, and the grid ECO
stage widens the supply straps that pass over them. Drops are at 1.25 times the
virus power, from the node voltages of the sign-off's drop check, in these runs:

==============  ==============================  =========================================================================  ===========
Analysis        Node voltages                   Database                                                                   Virus power
==============  ==============================  =========================================================================  ===========
Before the ECO  ``build/signoff/ir_before/ir``  ``build/flow/ir_before/final/ascolite_signoff.odb`` (sha256 6b22d09ffd0c)  62.8 mW
After the ECO   ``build/signoff/full/ir``       ``build/flow/final/ascolite_signoff.odb`` (sha256 39ab415fc818)            62.9 mW
==============  ==============================  =========================================================================  ===========

The database named above is the sign-off database, which the sign-off report
lists as its input and which is handed off. The drop analysis of the sign-off
run reads a copy that the run exports into its own folder and writes again on
every run, which is why the log does not name the copy. The copy that it read,
``build/signoff/full/layout/final.odb``, has the same checksum.

The rule found 6 hot spots on VDD and 6 on VSS. The stage widened the straps
through them from ring to ring, 17 on VDD and 13 on VSS, which changed the worst
drop by -15.0% on VDD and by -10.7% on VSS.

Worst drop of each rail
-----------------------

====  ======  =========  ==============  ================  =====
Rail  Run     Drop (mV)  Share of 1.2 V  Place (um)        Limit
====  ======  =========  ==============  ================  =====
VDD   before  8.56       0.713%          (1210.8, 1216.7)  2%
VDD   after   7.27       0.606%          (1214.4, 1217.7)  2%
VSS   before  6.24       0.520%          (1218.1, 1220.6)  2%
VSS   after   5.57       0.464%          (1218.1, 1220.6)  2%
====  ======  =========  ==============  ================  =====

The sign-off's drop check before the ECO, at the virus power::

  PASS  drop/VDD: 0.57075 % (at most 1.6), 6.85 mV at clkbuf_2_0__f_u_pad_core_clk_p2c (1210.8, 1216.65)
  PASS  drop/VSS: 0.41592 % (at most 1.6), 4.99 mV at sram_clock_trunk_11 (1218.12, 1220.56)

The sign-off's drop check after the ECO, at the virus power::

  PASS  drop/VDD: 0.485 % (at most 1.6), 5.82 mV at sram_clock_trunk_10 (1214.38, 1217.65)
  PASS  drop/VSS: 0.37125 % (at most 1.6), 4.46 mV at sram_clock_trunk_11 (1218.12, 1220.56)

Hot spots
---------

Each spot is the node that the rule picked, and its drop is read at that node
in both runs, since no cell moved. A spot is cleared when its drop after the
ECO is below 95% of the rail's worst drop before it. The last column names the
straps of the spot's rail that were widened, by layer and centre line (um).

====  ============  ============  =========================================================================  ===========  ==========  ======  =======  ====================================================
Rail  Spot          Place (um)    Cause                                                                      Before (mV)  After (mV)  Change  Cleared  Widened straps
====  ============  ============  =========================================================================  ===========  ==========  ======  =======  ====================================================
VDD   peak_1        (1207, 1218)  827 um inside the ring beside counter bank u_bank2                         8.56         7.27        -15.0%  yes      TopMetal1 x 1190 and 1310, TopMetal2 y 1192 and 1222
VDD   bank_u_bank0  (1206, 733)   counter bank u_bank0 and its update logic 352 um inside the ring           6.60         5.42        -17.9%  yes      TopMetal1 x 1190 and 1310, TopMetal2 y 712 and 742
VDD   bank_u_bank1  (1705, 839)   counter bank u_bank1 and its update logic 457 um inside the ring           6.53         5.28        -19.1%  yes      TopMetal1 x 1700 and 1790, TopMetal2 y 832 and 862
VDD   bank_u_bank2  (1211, 1217)  counter bank u_bank2 and its update logic 831 um inside the ring           8.56         7.27        -15.0%  yes      that of peak_1
VDD   bank_u_bank3  (1809, 1361)  counter bank u_bank3 and its update logic 830 um inside the ring           6.57         5.35        -18.5%  yes      TopMetal1 x 1790 and 1820, TopMetal2 y 1342 and 1432
VDD   northeast     (1577, 1549)  northeast quarter fed across the monitor keep-out 1061 um inside the ring  6.27         5.11        -18.4%  yes      TopMetal1 x 1550 and 1580, TopMetal2 y 1462 and 1552
VSS   peak_1        (1218, 1221)  838 um inside the ring beside counter bank u_bank2                         6.24         5.57        -10.7%  yes      TopMetal1 x 1130 and 1250, TopMetal2 y 1162 and 1252
VSS   bank_u_bank0  (1333, 820)   counter bank u_bank0 and its update logic 438 um inside the ring           4.58         4.03        -12.0%  yes      TopMetal1 x 1250 and 1370, TopMetal2 y 802 and 892
VSS   bank_u_bank1  (1712, 835)   counter bank u_bank1 and its update logic 454 um inside the ring           4.72         4.09        -13.2%  yes      TopMetal1 x 1640 and 1730, TopMetal2 y 802 and 892
VSS   bank_u_bank2  (1218, 1221)  counter bank u_bank2 and its update logic 838 um inside the ring           6.24         5.57        -10.7%  yes      that of peak_1
VSS   bank_u_bank3  (1813, 1425)  counter bank u_bank3 and its update logic 825 um inside the ring           4.81         4.13        -14.2%  yes      TopMetal1 x 1760 and 1850, TopMetal2 y 1402 and 1492
VSS   northeast     (1920, 1554)  northeast quarter fed across the monitor keep-out 719 um inside the ring   4.74         4.12        -13.1%  yes      that of bank_u_bank3
====  ============  ============  =========================================================================  ===========  ==========  ======  =======  ====================================================

Grid edits
----------

Every widened strap keeps 5 um to every other shape on its layer, which
covers the TopMetal2 wide-line rule, and every crossing of a widened strap
with a line of its own net takes a TopVia2 array that fills the crossing.

====  =========  =========  ==========  ============  ============  =========================
Rail  Layer      Line (um)  Width (um)  Widened (um)  TopVia2 cuts  Spots
====  =========  =========  ==========  ============  ============  =========================
VDD   TopMetal1  1190.16    4 to 20     2326.7        168 to 1640   peak_1 bank_u_bank0
VDD   TopMetal1  1310.16    4 to 20     2326.7        168 to 1640   peak_1 bank_u_bank0
VDD   TopMetal2  1191.78    4 to 20     2283.4        112 to 1120   peak_1
VDD   TopMetal2  1221.78    4 to 20     2258.4        112 to 1120   peak_1
VDD   TopMetal2  711.78     4 to 20     2298.4        122 to 1170   bank_u_bank0
VDD   TopMetal2  741.78     4 to 20     2258.4        112 to 1120   bank_u_bank0
VDD   TopMetal1  1700.16    4 to 20     2257.1        148 to 1540   bank_u_bank1
VDD   TopMetal1  1790.16    4 to 20     2326.7        168 to 1640   bank_u_bank1 bank_u_bank3
VDD   TopMetal2  831.78     4 to 20     2298.4        112 to 1120   bank_u_bank1
VDD   TopMetal2  861.78     4 to 20     2258.4        112 to 1120   bank_u_bank1
VDD   TopMetal1  1820.16    4 to 20     2257.1        148 to 1540   bank_u_bank3
VDD   TopMetal2  1341.78    4 to 20     2258.4        112 to 1120   bank_u_bank3
VDD   TopMetal2  1431.78    4 to 20     2268.4        112 to 1120   bank_u_bank3
VDD   TopMetal1  1550.16    4 to 20     2326.7        168 to 1640   northeast
VDD   TopMetal1  1580.16    4 to 20     2257.1        148 to 1540   northeast
VDD   TopMetal2  1461.78    4 to 20     2258.4        112 to 1120   northeast
VDD   TopMetal2  1551.78    4 to 20     2313.4        122 to 1170   northeast
VSS   TopMetal1  1130.16    4 to 20     2326.7        168 to 1320   peak_1
VSS   TopMetal1  1250.16    4 to 20     2326.7        168 to 1320   peak_1 bank_u_bank0
VSS   TopMetal2  1161.78    4 to 20     2258.4        112 to 1120   peak_1
VSS   TopMetal2  1251.78    4 to 20     2268.4        112 to 1120   peak_1
VSS   TopMetal1  1370.16    4 to 20     2326.7        168 to 1320   bank_u_bank0
VSS   TopMetal2  801.78     4 to 20     2258.4        112 to 1120   bank_u_bank0 bank_u_bank1
VSS   TopMetal2  891.78     4 to 20     2328.4        132 to 1220   bank_u_bank0 bank_u_bank1
VSS   TopMetal1  1640.16    4 to 20     2257.5        148 to 1220   bank_u_bank1
VSS   TopMetal1  1730.16    4 to 20     2326.7        168 to 1320   bank_u_bank1
VSS   TopMetal1  1760.16    4 to 20     2257.5        148 to 1220   bank_u_bank3
VSS   TopMetal1  1850.16    4 to 20     2326.7        168 to 1320   bank_u_bank3
VSS   TopMetal2  1401.78    4 to 20     2258.4        112 to 1120   bank_u_bank3
VSS   TopMetal2  1491.78    4 to 20     2298.4        132 to 1220   bank_u_bank3
====  =========  =========  ==========  ============  ============  =========================

From the stage's log::

  grid eco: 12 hot spots
  grid eco: VDD 479 crossings from 1976 to 15480 TopVia2 cuts
  grid eco: VSS 399 crossings from 1680 to 11760 TopVia2 cuts
  grid eco: router rule check of 30 touched strips: 0 markers before, 0 after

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
drop (blue) to the rail's worst drop of either run (red), 8.56 mV on VDD and
6.24 mV on VSS, at 1.25 times the virus power. Crosses mark the hot spots.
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
