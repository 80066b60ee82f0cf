Layout run routing_11
=====================

Layout run routing_11 is the layout of release 1.5. ``make signoff
SIGNOFF_FLAGS=--record`` built it in a clean checkout of commit c7e5ffb with
its own empty build folder, from synthesis to GDS with eight threads, ran the
whole sign-off (signoff_full_11) and then the project's own checks. The
release run, the decks, the power loads, the hand-off and every record below
ran on that same build afterwards. Three trials of the flow ran in a build of
their own (t15) before it; the third used the flow of commit c7e5ffb, and its
ECO database is byte for byte the one of routing_11.

Against routing_10 the RTL, the floorplan, the pads and the margins are the
same. Two things changed in the flow: the bus is centred in the receiver's
window by a scripted step, and repair at global route keeps every edge within
1.0 ns.

Bus centred in the receiver's window
------------------------------------

In routing_10 the bus sat 1.98 ns behind its latest bit at slow, a constant
of the settings, and the receiver check gave +0.704 ns of setup at slow and
+0.086 ns of hold at fast with the push-out. ``flow/bus_window.tcl`` now
reads the window on the current layout. In the slow and fast scenes it takes
the setup and hold slack of both data edges of every bit at its pad, moves
them to the receiver's VIL and VIH by the pads' crossings, and takes off the
push-out of a whole supply pair switching (``views/out_pad_pushout.tsv``). A
common change of every chain moves the fast window by the chains'
fast-to-slow delay ratio, which the step measures on the chains themselves
(0.417 to 0.430). The step takes the change that gives the largest least
margin, and the chains are set to it. The clock tree stage starts every chain
two short cells behind the latest bit and centres the bus on the placement's
estimate; the ECO centres it again on the extracted wires::

  clock tree round 1: bus at the receiver in slow: setup 1.118 ns (out_data[0] rise), hold 0.002 ns (out_data[3] rise), chain ratio 1.000
  clock tree round 1: bus at the receiver in fast: setup 3.842 ns (out_data[0] rise), hold -0.217 ns (out_data[3] rise), chain ratio 0.417
  clock tree round 1: bus moved +0.942 ns at slow to centre it, least margin 0.175 ns
  clock tree round 4: bus moved +0.027 ns at slow to centre it, least margin 0.202 ns
  eco: bus at its pads from 5.034 to 5.349 ns at slow, median 5.206 ns
  eco round 1: bus moved +0.241 ns at slow to centre it, least margin 0.291 ns
  eco round 2: bus moved +0.115 ns at slow to centre it, least margin 0.280 ns
  eco round 3: bus moved +0.008 ns at slow to centre it, least margin 0.283 ns
  eco: bus at its pads from 5.413 to 5.499 ns at slow when routed, median 5.455 ns
  eco routed: bus at the receiver in slow: setup 0.291 ns (out_data[0] rise), hold 1.039 ns (out_data[3] rise), chain ratio 1.000
  eco routed: bus at the receiver in fast: setup 3.472 ns (out_data[0] rise), hold 0.279 ns (out_data[3] rise), chain ratio 0.427

The first trial let a chain change by one cell a round, and the clock tree
stage's four rounds did not reach a move of 1.1 ns; a chain may now change
its length by as many cells as the Liberty delays ask. The bits end 0.086 ns
apart at slow (0.08 ns in routing_10).

The receiver check (``make check-bus-receiver``, per data edge at VIL and
VIH), worst bit per corner in ns:

======  ==================  ==================  ==================  ==================
Corner  routing_10          routing_10          routing_11          routing_11
        with push-out       without             with push-out       without
        (release_5)         (release_5)         (signoff_full_11)   (release_6)
======  ==================  ==================  ==================  ==================
slow    setup +0.704        setup +0.761        setup +0.351        setup +0.409
        hold +0.703         hold +0.756         hold +0.942         hold +0.995
typ     setup +2.681        setup +2.750        setup +2.446        setup +2.527
        hold +0.332         hold +0.404         hold +0.499         hold +0.571
fast    setup +3.703        setup +3.758        setup +3.558        setup +3.613
        hold +0.086         hold +0.173         hold +0.214         hold +0.301
======  ==================  ==================  ==================  ==================

With the push-out the two binding margins, setup at slow and hold at fast,
are 0.351 and 0.214 ns, 0.137 ns apart against 0.618 ns in
routing_10. The flow's own window put them 0.012 ns apart (0.291 and
0.279 ns). The rest of the gap is the flow's extraction: on the same layout
the flow reads the bus's setup at slow 0.064 ns lower and its hold at fast
0.065 ns higher than sign-off, the same way on every bit, so the bus that the
flow centres sits about 0.065 ns towards the hold edge in sign-off. Neither
the pads nor the 4.0 ns budget limit the centring. The flow's extraction
difference on the bus paths was measured but not traced to a net.

Worst setup path
----------------

Worst setup in routing_10 fell to +0.521 ns, from counter bank 2's stage 2
register (stage2[18]) to the frame timer's closing flags (closing_flags[2]),
in func and mbist at slow. The path has 28 cells: the compare of stage2's
address with the retired write (forwarding), the 64-bit word select, the
16-bit adds and the overflow of the counter bank, and the saturation flag
into the frame timer. Its launch clock sits three leaf levels deep behind the
stage 2 gate, 0.28 ns later than the closing gate's capture clock (0.15 ns of
it taken back by reconvergence). The flop ends at (1,740, 1,149) um, next to
the bank's logic band rather than in the frame timer's area, so the last
long net is 520 um. Four nets carry most of the delay: each of 60 to 170 fF,
driven by a size-1 cell (an inverter, two a21oi and a buffer), with edges of
0.4 to 1.6 ns at slow, 3.6 ns of the path's 8.7 ns.

The flow read the same path at +0.934 ns. The difference of 0.41 ns lies on
those four nets: sign-off's extraction gives them 9 to 12% more capacitance
(154 against 172 fF on the worst), and their slow edges multiply it. Repair
left them alone because the flow saw the path 0.63 ns above its 0.3 ns
margin. Logic depth and fanout were not the cause (the largest fanout on the
path is 8), and the frame timer must take the flags of four banks in
opposite corners, so the placement gives no shorter route.

Repair at global route now keeps every edge within 1.0 ns, 40% of the
Liberty's 2.51 ns (``repair_slew_margin`` 60). It found 246 slow edges and
resized 222 cells and added 330 buffers there, against 102 and 236 in
routing_10. The first trial used the margin at every repair; on the
placement's estimate it added about 1,000 buffers and 0.25 mW on the virus
load, so the earlier stages keep the Liberty's limit. On routing_11 the same
path is the worst at +0.823 ns. Repair buffered part of the a21oi's load
(127 to 107 fF), and its edge fell from 1.64 to 1.12 ns, but all four
drivers kept size 1, since their edges read below 1.0 ns at global route.
Sizing by load on near-critical long nets was not tried.

Timing, power and supplies
--------------------------

======================================  ======================  ======================
Figure                                  routing_10              routing_11
======================================  ======================  ======================
worst setup, every mode and corner      +0.521 ns               +0.823 ns
worst hold                              +0.133 ns               +0.122 ns
core clock skew, routed (slow)          0.261 ns                0.261 ns
lane capture insertion (slow)           0.578 ns                0.578 ns
buffers and inverters after the ECO     15,557                  15,678
delay cells after the ECO               522                     526
core power, virus, workload, idle       62.51, 42.55, 17.29 mW  62.61, 42.62, 17.34 mW
combinational power (virus)             5.01 mW                 5.11 mW
static drop at 1.25 x virus power       0.518% VDD, 0.394% VSS  0.520% VDD, 0.395% VSS
current density, worst ratio            0.336 VDD, 0.398 VSS    0.335 VDD, 0.399 VSS
decap                                   56,246 cells            56,218 cells
wire length                             4,175,490 um            4,184,479 um
cell area                               1,139,503 um2           1,139,020 um2
======================================  ======================  ======================

Figures from signoff_full_10 and signoff_full_11, the power loads from ``make
power-loads`` on each build, and the cell counts from the ECO stage's DEF.
Worst hold is in shift and capture at fast, from the window's entry 3 into
pair_gen's queue (+0.136 ns in func and mbist). The
core power on all three loads is above release 1.4's, by 0.10, 0.07 and
0.05 mW, against the specification's target of not above it. The
combinational power rose by 0.10 mW on the virus load, which matches the
222 cells resized and 330 buffers added by the repair at global route; the
delay cells of the centred bus add four cells. The first trial with the slew
margin at every repair read 0.25 mW more in all on the virus load. A repair
confined to near-critical nets, or power recovery on the other paths in the
ECO, would be the next step; neither was run, because a further layout run
and its sign-off did not fit before this release.

Not checked
-----------

The trials ran in a build of their own, which is not kept. The flow's window
was compared with the receiver check on the record layout only, not per round.
The clock tree and ECO stages' signatures in the Makefile of commit c7e5ffb
leave out ``flow/bus_window.tcl`` and the two pad tables in ``views/``, so an
incremental rebuild after a change of only those files would have kept the
old stages. Clean builds, such as this one, are not affected; the signatures
are completed in 7b88529, after the release run.
