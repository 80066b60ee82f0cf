Metal density
=============

The second full sign-off run left only metal density in DRC. The kit's
density deck on a copy of the GDS of routing_4 gave 32 markers: M2.j, and
M2Fil.h to M5Fil.h in 6 to 9 windows of 800 um each (lowest windows 12.71%,
12.95%, 13.33% and 15.86% against 25%)::

  Metal2     Density % = 34.69%  [Min = 35.00%,  Max = 60.00%]

Cause
-----

The low windows lie over the routed logic. The fill rules of the kit allow
fill shapes from 1 um (MFil.a1) to 5 um (MFil.a2) wide, 0.42 um from the
wires of their layer (MFil.c), 0.42 um from each other (MFil.b) and 1 um from
TRANS (MFil.d). The kit's fill script keeps the 0.42 um from wires, but it
places only squares of 3.5 um (4 um from Metal3 up) and 1 um on fixed grids
with 1.5 um (2 um) between them. A square therefore needs a free square of
4.34 um or 1.84 um that also lines up with its grid. Between routes, where
the free space is a strip between tracks and via landings, few such places
exist.

Fix
---

A second pass per metal (Metal2 to Metal5) fills what the kit's fill left.
The free region is the area inside the seal ring less every wire, pin and
existing fill of the layer grown by 0.42 um, the no-fill marks, TRANS grown by
1 um, and the SRAM and pad cells. It is filled with shapes of 4.5 x 4.5 um,
then strips of 1 x 4.5 um and 4.5 x 1 um, then squares of 1 um, each pass
0.42 um apart and with its own origin per free polygon. Shapes from
neighbouring free polygons can still come closer than 0.42 um, so every fill
instance (one shape or a row of them) that is not alone within 0.21 um is
dropped (297 on Metal2, 987 on Metal3, 889 on Metal4 and 916 on Metal5). The
merge step then adds the four passes to the layout with the Activ and GatPoly
fill.

=======  ===============  ================  ========
Layer    Free area (um2)  Fill added (um2)  Run time
=======  ===============  ================  ========
Metal2   2,054,866        430,538           1,342 s
Metal3   2,300,578        1,226,439         327 s
Metal4   2,451,071        1,300,302         295 s
Metal5   2,556,131        1,453,922         292 s
=======  ===============  ================  ========

The four passes are independent make targets, so ``make -j4`` runs them side
by side and Metal2 sets the time. The added areas were measured on the pass
outputs. The passes printed smaller figures because they counted a row of
shapes as one, and only that print was corrected afterwards, which leaves the
fill itself unchanged.

Results
-------

The kit's density deck on the new GDS (density rules only, 4 threads, 830 s)
reported no violation, against 32 before::

  Metal2     Density % = 39.27%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 53.55%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 54.78%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 54.39%  [Min = 35.00%,  Max = 60.00%]
  KLayout DRC Check Passed: No DRC violations detected in the layout.

=================  ==================  =================
Rule               Before              After
=================  ==================  =================
M2.j (global)      34.69%              39.27%
M3 to M5 global    38.92% to 40.94%    53.55% to 54.78%
M2Fil.h            9 windows, 12.71%   0
M3Fil.h            6 windows, 12.95%   0
M4Fil.h            7 windows, 13.33%   0
M5Fil.h            9 windows, 15.86%   0
MFil.k, Mn.k       0                   0
Activ, GatPoly     40.46%, 19.08%      40.46%, 19.08%
GDS size           153 MB              197 MB
=================  ==================  =================

Metal3 to Metal5 now stand about 5 points under the global maximum of 60%.

A separate check of the new fill on Metal2 to Metal5 (merged fill of both
passes) found no shape under 1 um wide or over 5 um, no two fill shapes under
0.42 um apart and no fill under 0.42 um from a wire. The TopMetal2 spacing
check passed on the new GDS.

Not run
-------

The GDS that was checked was built in a separate layout folder from copies of
the routing_4 files, by running the four fill passes and the merge step of
the new recipe by hand, so ``make gds`` itself was not run with it. The
layout has no TRANS shapes, so MFil.d cannot fail.

The kit's main DRC deck and LVS were not run on the new GDS, nor the full
sign-off DRC item. The extra rules (MFil.a1, MFil.b, MFil.d) are off in the
sign-off configuration and were checked only by the separate check above.
Timing does not see the fill, whose coupling to the wires at 0.42 um was not
extracted.
