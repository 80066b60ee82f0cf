Supply drop and hot spots
=========================

The drop of both rails was analysed by the sign-off run on the final layout
(routing_2), at the power of the power-virus bench run and with each rail fed
at the pin shapes of its six supply pads. Static drop is linear in current,
so the maps at 1.25 times the virus power scale the node drops by 1.25. They
are drawn by ``flow/ir_map.py`` from the run's node voltages into
``doc/ir_VDD.png`` and ``doc/ir_VSS.png``, coloured from no drop to the
rail's worst drop.

===========  ================  ===============  =====================  =======
Rail         Worst drop (mV)   Share of 1.2 V   Place (um)             Limit
===========  ================  ===============  =====================  =======
VDD          7.85              0.654%           (1666.0, 1792.1)       2%
VSS          6.67              0.556%           (1551.8, 1568.7)       2%
===========  ================  ===============  =====================  =======

Both worst places lie in the dense logic in the middle of the core, which is
farthest from every supply pad, and not in the northeast quarter behind the
process monitor. No place comes near the limit, so no hot spot
was cleared on the routed database and the ECO stage made no grid edit.

::

  PASS  ir           2 of 2 items passed, 714 s
        note: static, with ideal supplies: VDD over its 6 pin shapes on TopMetal2, at pads; VSS over its 6 pin shapes on TopMetal2, at pads

Not covered: the process monitor draws only what its Liberty view states, so
its share is an estimate; the pads' own current and the I/O rails (IOVDD,
IOVSS), which feed no core cell, are left out; current density was not
judged.
