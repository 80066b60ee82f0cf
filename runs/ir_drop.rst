Supply drop and hot spots
=========================

The drop of both rails was analysed by the sign-off runs, at the power of
the power-virus bench run and with each rail fed at the pin shapes of its six
supply pads. Static drop is linear in current, so the maps at 1.25 times the
virus power scale the node drops by 1.25. They are drawn by
``flow/ir_map.py`` from the run's node voltages into ``doc/ir_VDD.png`` and
``doc/ir_VSS.png``, coloured from no drop to the rail's worst drop.

The second full run (routing_3) took the power while the estimator pass runs,
from 68,129 to 93,129 ns of the virus run, which raised the instances' sum to
166 mW at the typical corner and the drop with it.

=====================  ===========  ===============  =================  =======
Run and rail           Drop (mV)    Share of 1.2 V   Place (um)         Limit
=====================  ===========  ===============  =================  =======
routing_2, VDD         7.85         0.654%           (1666.0, 1792.1)   2%
routing_2, VSS         6.67         0.556%           (1551.8, 1568.7)   2%
routing_3, VDD         10.06        0.838%           (1206.7, 1323.0)   2%
routing_3, VSS         8.31         0.692%           (1794.5, 1871.1)   2%
routing_4, VDD         10.04        0.837%           (1230.5, 1323.3)   2%
routing_4, VSS         8.50         0.708%           (1795.3, 1870.9)   2%
routing_5, VDD         8.37         0.698%           (1224.5, 1178.9)   2%
routing_5, VSS         6.47         0.539%           (1303.3, 2218.6)   2%
=====================  ===========  ===============  =================  =======

The worst places lie in the dense logic in the middle of the core, which is
farthest from every supply pad, and not in the northeast quarter behind the
process monitor. No place comes near the limit. Up to routing_4 no grid edit
was made. From routing_5 on, hot spots are defined in the specification and
cleared by the grid ECO stage whatever their drop; the routing_5 rows come
from sign-off run signoff_full_5 after that stage (6.70 mV and 5.18 mV at the
virus power, a new power window of the virus run), and ``runs/hotspot_log.rst``
gives every hot spot before and after.

::

  PASS  ir           2 of 2 items passed, 767 s
        note: static, with ideal supplies: VDD over its 6 pin shapes on TopMetal2, at pads; VSS over its 6 pin shapes on TopMetal2, at pads

Not covered: the process monitor draws only what its Liberty view states, so
its share is an estimate; the pads' own current and the I/O rails (IOVDD,
IOVSS), which feed no core cell, are left out; current density was not
judged. The routing_4 rows come from the drop check of sign-off run
signoff_full_3 on that layout (8.03 mV and 6.80 mV at the virus power), after
its ECO had changed the clock root and 19 buffer sizes.
