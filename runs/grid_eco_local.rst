Grid ECO over the hot spots alone
=================================

The grid ECO stage widens the straps next to each hot spot from 4 um to 20 um
over their whole length, ring to ring. In layout run routing_5 that made 31
widened straps. This trial asked whether a local edit serves as well on the
new floorplan: each strap was widened only from 240 um before its first hot
spot to 240 um after its last (two strap pitches), with everything else in the
stage unchanged. The trial ran on a trial build of layout run routing_6 at commit f440651
(the scan-enable tree then had clusters of 24), with ``GRID_ECO_REACH=240``,
and both drop analyses are the sign-off's ``--only ir`` on databases exported
from the finished layout before and after the edit.

The finished layout had 25 hot spots, 11 on VDD and 4 on VSS as local maxima
plus the bank and northeast risk areas. The trial widened 45 strap pieces,
most of them 480 um long.

Result
------

=====  ===================  ==================  ===============  ========
Rail   Worst before (mV)    Worst after (mV)    Clearing bound   Fall
=====  ===================  ==================  ===============  ========
VDD    9.619                9.258               9.138            3.8%
VSS    7.761                7.566               7.373            2.5%
=====  ===================  ==================  ===============  ========

Drops are at 1.25 times the virus power. A spot is cleared when its drop falls
below 95% of the rail's worst drop before the edit. 18 of the 25 spots were
cleared; these were not::

  VDD peak_1       9.619 -> 9.154
  VDD peak_2       9.609 -> 9.258
  VDD peak_3       9.605 -> 9.212
  VDD bank_u_bank2 9.609 -> 9.258
  VDD northeast    9.605 -> 9.212
  VSS peak_1       7.761 -> 7.566
  VSS northeast    7.761 -> 7.566

The drop of the worst spots builds up along the whole strap from the ring,
and a local piece over the spot removes only the last few percent of it. The
flow therefore keeps the whole-length edit. The stage takes the reach from
``GRID_ECO_REACH`` for such a trial, in a layout folder of its own, and
widens whole straps when it is not set.

Not checked: timing and DRC of the trial database, since it was not kept.
