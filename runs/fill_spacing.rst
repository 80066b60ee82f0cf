Fill spacing to wires
=====================

The second metal fill pass placed its shapes 0.43 um from every wire of their
layer, the kit's minimum (MFil.c, 0.42 um) plus the 10 nm that the snap to the
5 nm grid needs. At that distance the bound on fill capacitance took 0.314 ns
of setup in sign-off run signoff_full_5 on layout run routing_5. The pass now
reads its spacing to wires from ``FILL_WIRE_SPACING`` and keeps 0.43 um
between fill shapes. This run derives the value from the density margin.

Method
------

The second pass ran on the GDS of routing_5 before that pass (kit fill only)
once per spacing and metal, at most four at a time, each in a folder whose
``final/`` holds a link to that GDS::

  FILL_WIRE_SPACING=0.6 FILL_METAL=Met2 FLOW_DIR=$STUDY/s0.60 klayout -zz -r flow/fill_dense.py

The fill at 0.43 um is the one of routing_5 itself. A KLayout script,
``scripts/fill_window_density.py``, then measured every density window as the
kit's density deck defines it: drawing plus fill (datatypes 0 and 22) less
slits (datatype 24, none in this layout), merged, in 800 um windows stepped by
400 um from the lower left of the chip boundary (the seal ring boundary 39/4,
or the prBoundary 189/0 that sign-off adds, both 0 to 3,065 um), plus the
windows that end on the top and right edges. That gives 7 x 7 = 49 windows per
metal. Fill never overlaps drawing or other fill, which the script checks, so
the area of each pass was added to that of the kit-filled layout. At 0.43 um
the script gives the global figures that the kit's density deck reported on
the final GDS of routing_5 in the sign-off of release run release_1 (Metal2
41.70%, Metal3 54.87%, Metal4 56.20%, Metal5 55.58%).

Results
-------

Lowest window per metal and Metal2 global density (the kit asks 25% and 35%):

=======  ==============  ======  ======  ======  ======  ==============
Spacing  Metal2 global   Metal2  Metal3  Metal4  Metal5  Bound scale
=======  ==============  ======  ======  ======  ======  ==============
none     37.07%          13.90%  14.09%  14.44%  15.39%  0
0.43 um  41.70%          27.24%  31.94%  32.77%  36.03%  1
0.6 um   41.12%          25.21%  27.99%  31.83%  34.06%  0.72
0.8 um   40.10%          21.70%  25.06%  27.62%  32.86%  0.54
1.0 um   39.34%          19.13%  22.66%  25.12%  30.68%  0.43
1.5 um   37.91%          15.49%  18.96%  20.49%  26.63%  0.29
=======  ==============  ======  ======  ======  ======  ==============

The bound scale is 0.43 um over the spacing. It applies to the second pass's
share of the present bound and is an upper limit, since less fill also faces
less wire. The lowest windows of Metal2 to Metal4 lie at 1,200 to
2,000 um by 1,600 to 2,400 um, over the merge and window logic in the middle
of the core. The Metal2 passes printed::

  dense fill: Met2 0.60 um from wires, 1653264 um2 free, 380428 um2 added, 320 instances dropped, 2230 s
  dense fill: Met2 0.80 um from wires, 1422591 um2 free, 284686 um2 added, 189 instances dropped, 1690 s
  dense fill: Met2 1.00 um from wires, 1245992 um2 free, 213282 um2 added, 140 instances dropped, 1130 s
  dense fill: Met2 1.50 um from wires, 957421 um2 free, 78489 um2 added, 38 instances dropped, 856 s

against 1,914,344 um2 free and 434,383 um2 added at 0.43 um in routing_5.

The spacing is the largest that leaves every window at least 2 points above
25% and Metal2 global at least 1 point above 35%. Metal2 global never limits
it. The lowest Metal2 window is 27.24% at 0.43 um and 25.21% at 0.6 um, so
the spacing stays at 0.43 um, which is the default of ``FILL_WIRE_SPACING``,
and the bound does not change. Taken alone, Metal3 would allow 0.6 um,
Metal4 0.8 um and Metal5 1.0 um.

Fill of the kit pass
--------------------

The kit's fill script keeps its own fixed-grid squares 0.42 um from wires. Its
share of the bound was measured by running the steps of ``make fill-timing``
(``flow/fill_coupling.py``, ``flow/spef_add_cap.py`` and
``flow/fill_timing.tcl``) by hand on the GDS before the second pass. They
read the routed DEF of routing_5 and the timing reports and slow parasitics
of the release_1 sign-off, whose bound on both passes is that of
signoff_full_5. func was timed at the slow corner::

  func slow setup 0.5993 hold 0.3387     (no fill)
  func slow setup 0.5932 hold 0.3406     (kit fill only)

That is 0.006 ns of the 0.314 ns. On the worst setup path the kit fill adds
22.7 fF, against 676.8 fF for both passes, and its nearest shape is 0.47 um
from the path's wires. The second pass therefore makes almost all of the
bound.

Checks
------

``FILL_WIRE_SPACING=0.42`` stops the pass with
``dense fill: wire spacing 0.420 um is under 0.43 um``. The pass at the
default, rerun on Metal5, gave the fill of routing_5 (551,587 shapes,
1,325,465 um2, empty XOR).

Not run
-------

The kit's density deck was not run again, because the chosen spacing gives
the fill of routing_5, on which signoff_full_5 passed the density rules. No
merged GDS at a larger spacing was built or checked by the deck, and the bound
at other spacings is the scale in the table, not a timing run. The bound
itself was not rerun for both passes.

On the new floorplan
--------------------

The same study ran on a trial build of layout run routing_6 at commit 65a8f0c
(counter banks in the south
corners, placement density 0.48), from its finished DEF streamed and filled
by the kit's fill outside the build folder, for 0.43 to 1.0 um on every metal
(16 passes, six at a time)::

  BASE_GDS=.../ascolite_metal_filled.gds FILL_DIRS="0.43=... 0.60=... 0.80=... 1.00=..." \
    DENSITY_METALS="Met2" DENSITY_JSON=... klayout -zz -r scripts/fill_window_density.py

=======  ==============  ======  ======  ======  ======
Spacing  Metal2 global   Metal2  Metal3  Metal4  Metal5
=======  ==============  ======  ======  ======  ======
0.43 um  41.00%          27.00%  31.86%  31.83%  38.59%
0.6 um   40.34%          25.02%  27.47%  30.97%  35.57%
0.8 um   39.09%          21.23%  24.17%  26.81%  33.74%
1.0 um   38.15%          18.43%  21.51%  24.18%  31.49%
=======  ==============  ======  ======  ======  ======

The lowest Metal2 and Metal3 windows lie at 1,200 to 2,000 um by 1,600 to
2,400 um, over the merge and window logic. One spacing for all metals would
be held at 0.43 um by Metal2, so each metal takes its own: the largest spacing
that leaves its lowest window at least 27%, 2 points above the kit's 25%.

======  =======  ==============  ===================
Metal   Spacing  Lowest window   Second-pass bound
======  =======  ==============  ===================
Metal2  0.43 um  27.00%          1
Metal3  0.6 um   27.47%          0.72
Metal4  0.6 um   30.97%          0.72
Metal5  1.0 um   31.49%          0.43
======  =======  ==============  ===================

Metal2 global stays at 41.00% with the spacing of 0.43 um. The bound column
is the pass's share of the bound relative to 0.43 um (0.43 / spacing). The
density of the whole GDS is judged again by the sign-off's density deck.
