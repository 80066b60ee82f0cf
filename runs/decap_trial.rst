Decap cells after routing
=========================

The finish stage places plain fill only. Its comment says that the kit's
decap cells (sg13g2_decap_8, sg13g2_decap_4) break Metal1 spacing (M1.b) when
they are placed after routing, but no run had shown it. This trial places
them the way the finish stage would and runs the kit's DRC on the result.

The input was the routed database of layout run routing_5 after the ECO stage
(10_eco), which holds no decap cells. It was copied to a scratch flow folder,
and the trial ran as::

  make decap-trial DECAP_TRIAL_FLOW=SCRATCH FLOW_DIR=SCRATCH THREADS=4

with SCRATCH the scratch flow folder.

The trial took 14 minutes and ran no flow stage.

Placement
---------

From the same database the trial writes three DEFs: the routed database as
it is (the control), plain fill as the finish stage places it today, and
decap cells ahead of the plain fill in one fill placement::

  decap trial: placed 1448 sg13g2_decap_8
  decap trial: placed 6370 sg13g2_decap_4
  decap trial: stage 10_eco, decap cells before 0, after 7818, placed 7818 (64622 um2)

The placer chose plain fill over a decap cell of the same width in most gaps
(109,459 sg13g2_fill_8 against 1,448 sg13g2_decap_8).

Two windows of 300 x 300 um were clipped from each DEF, with the kit's cell
layouts and the routes' vias (16,151 and 15,364 Via1 shapes). The trial takes
the windows with the most cell area that touch no macro:

======  ==================  ==================  =========  ===========
Window  Lower left (um)     Upper right (um)    Cell area  Decap cells
======  ==================  ==================  =========  ===========
w0      1730.16, 1581.78    2030.16, 1881.78    67.5%      322
w1      2030.16, 1731.78    2330.16, 2031.78    62.8%      373
======  ==================  ==================  =========  ===========

Most cells have names given by synthesis. Of those with a unit in their name,
w0 holds mostly pair_gen and window cells, and w1 pair_gen and output queue
cells.

DRC markers
-----------

The kit's DRC ran on every clip with its main rule tables, without the extra
rules and without the density rules (a clip holds no metal fill). The clip
cuts cells and wires at the window edge, and the cut shapes give width,
enclosure and implant markers there in every clip. Markers are therefore
counted in all and inside a margin of 2 um from the edge:

=========  ===========  ===========  ====  =======================
Clip       All markers  Inside 2 um  M1.b  Rules inside the margin
=========  ===========  ===========  ====  =======================
routed_w0  806          140          0     NW.b 140
fill_w0    739          0            0
decap_w0   763          0            0
routed_w1  883          156          0     NW.b 156
fill_w1    776          0            0
decap_w1   790          0            0
=========  ===========  ===========  ====  =======================

No clip has an M1.b marker, and no Metal1 marker lies inside the margin. The
NW.b markers of the control are NWell gaps between cells in rows without fill,
and any fill closes them. The decap clips have four more M1.a markers per
window than the control. Each is a decap finger cut by the window edge::

  (1730.16,1772.924;1730.27,1773.755) Metal1 of sg13g2_decap_4, Metal1 of sg13g2_sdfrbpq_1, Metal1 route, Metal1 via
  (2330.095,1818.254;2330.16,1819.17) Metal1 of sg13g2_decap_8, Metal1 of sg13g2_sdfrbpq_1, Metal1 route, Metal1 via

A decap finger that lay on a signal route would merge with it. DRC sees no
spacing there, only LVS sees the short. The trial therefore also compares the
Metal1 of every decap cell between its rails with the routed Metal1 of the
control clip, and counts the plain fill cells that routed Metal1 crosses::

  decap_w0: 322 decap cells, 0 overlap routed Metal1, 0 closer than 0.18 um to it
  fill_w0: 3227 fill cells, 1084 with routed Metal1 between their rails
  decap_w1: 373 decap cells, 0 overlap routed Metal1, 0 closer than 0.18 um to it
  fill_w1: 3837 fill cells, 1411 with routed Metal1 between their rails

Routed Metal1 crosses about a third of the free sites, yet no decap cell was
placed on or next to it. The placer evidently keeps decap cells off routed
Metal1 and fills those sites with plain fill, which also explains the low
decap count. A one-off run with only the decap cells and the 1- and 2-site
fills placed 119,830 decap cells (1,527 and 1,806 in the windows), also with
no overlap and no spacing under 0.18 um by the same comparison. The kit's DRC
was not run on that placement.

The kit's extra rules ran once, by hand, on decap_w0 (the same clip, checked by
XOR). They gave 2,360 markers with the main tables, none inside the margin and
none of M1.b, in 656 s on four workers. The extra rule set alone took 651 s
on one core.

Result
------

The claim was not reproduced. On the routed database of routing_5, decap
cells placed after routing gave no M1.b marker and touched no routed Metal1 in
two windows of dense logic. An M1.b marker would need a decap finger beside a
Metal1 route, and the placer put no decap cell there. The flow still places decap cells before
detailed routing, so that the router sees them, and the final sign-off DRC
judges that layout.

Not covered
-----------

- Only two windows were checked, 0.18 mm2 of the 5.3 mm2 core with 695 of the
  7,818 decap cells. The rest of the die was not checked.
- Markers within 2 um of a window edge were compared with the control by
  count only.
- The density rules were not run, and the extra rules ran on decap_w0 alone.
- No LVS ran. Shorts are covered only by the Metal1 comparison in the
  windows.
- The placer's behaviour next to routed Metal1 was observed, not taken from
  its documentation, and may change with its version.
- The input holds no decap cells placed before routing. The trial was not run
  on a database from the current flow.
