Layout run routing_12
=====================

Layout run routing_12 is the layout of release 1.5. ``make signoff
SIGNOFF_FLAGS=--record`` built it in a clean checkout of commit 3fb7ee8 with
its own empty build folder, from synthesis to GDS with eight threads, ran the
whole sign-off (signoff_full_12) and then the project's own checks. The
release run, the decks, the power loads, the hand-off and every record below
ran on that same build afterwards. It replaces routing_11, whose core power
missed the release's target.

Against routing_11 the RTL, the floorplan, the pads, the margins and the
bus's centring are the same. Only the repair at global route changed: the
slew margin is kept on the nets of paths near the worst one instead of on
every net, and power is recovered from the paths with slack to spare.

Why routing_11 missed the power target
--------------------------------------

routing_11 kept the 60% slew margin (edges within 1.0 ns at slow) on every
net at global route. It resized 222 cells and added 330 buffers there,
against 102 and 236 with the Liberty's limit in routing_10, and its core
power was 62.61, 42.62 and 17.34 mW on the virus, workload and idle loads,
0.05 to 0.10 mW above release 1.4's 62.51, 42.55 and 17.29 mW. Read on the
global routes of routing_11's clock tree, only 37 of 53,845 nets had a load
edge above 1.0 ns, and of those only 5 lay on paths with less than 2.0 ns of
setup slack; the margin's repairs went mostly to nets with slack to spare,
where an edge costs nothing that sign-off judges.

Trials
------

Four trials ran, each from routing_11's clock tree database (the flow is
deterministic with eight threads: the clock tree stage rebuilt from the same
inputs is byte for byte routing_11's), through the ECO and the export of the
layout before the grid ECO. Sign-off's timing and power checks judged each
one there (``signoff run --only timing`` and the three loads' configurations
of ``make power-loads``, ``-D flow=build/flow/ir_before``). Core power is the
run's power less the pads'; on routing_11 the final layout reads 0.047, 0.038
and 0.022 mW more than this stage on the three loads (grid ECO and fill).

==========================  =========  =========  ============================  ===============
Trial                       setup      hold       core power, virus, workload,  combinational
                                                  idle                          (virus)
==========================  =========  =========  ============================  ===============
routing_11's flow           +0.856 ns  +0.124 ns  62.559, 42.582, 17.317 mW     5.059 mW [#]_
tp_1                        +1.072 ns  +0.121 ns  62.449, 42.509, 17.276 mW     4.938 mW
tp_2 (commit 3fb7ee8)       +0.626 ns  +0.134 ns  62.307, 42.406, 17.252 mW     4.815 mW
tp_3                        +0.978 ns  +0.130 ns  62.472, 42.530, 17.287 mW     4.951 mW
tp_4 (commit d400af7)       +0.634 ns  +0.132 ns  62.438, 42.484, 17.290 mW     not broken down
==========================  =========  =========  ============================  ===============

tp_1 keeps the slew margin on the nets of paths within 1.0 ns of the worst
setup slack only. tp_2 adds power recovery down to 1.0 ns of setup slack in
the flow, right after the Liberty repair. tp_3 recovers down to 1.0 ns after
the hold cells instead, and tp_4 down to 0.7 ns after them. routing_11's flow
is commit c7e5ffb.

.. [#] routing_11's final layout, ``make power-loads``; the other figures of
   the row are from its trial build at this stage (t15) and from a power run
   on the release build's layout before the grid ECO.

In tp_1 the margin reached nets of paths within 1.0 ns of the worst setup
slack on the global routes (below 1.925 ns); the other 45,985 signal nets were
marked don't-touch for that repair alone. It resized 15 cells and added 20
buffers, and the worst path kept its repair: +1.072 ns, from counter bank 2's
stage2[18] to the frame timer's closing_flags[2] as in routing_11. Its power
lies 0.061, 0.041 and 0.014 mW below release 1.4's final figures, about what
the grid ECO and fill add (0.047, 0.038 and 0.022 mW on routing_11), so the
confinement alone would have met the target narrowly on two loads and missed
it on the idle one.

Power recovery (OpenROAD's ``repair_timing -recover_power`` at 100% of
paths) sizes down cells on paths with slack above a given setup margin. Run
after the hold cells with a margin of 1.0 ns (tp_3), it took back every
change; in a probe on the same database margins of 0.8 and 0.9 ns did the
same, and 0.7 ns resized 2,432 cells. With 0.7 ns, tp_4 (a record run on
commit d400af7, stopped once its layout was judged) resized 2,403 cells
(1,756 down), yet its power at the loads' activity stayed where tp_1's was,
and the post-recovery slew and hold repairs brought pair_gen's queue paths
down to +0.634 ns. Run first, right after the Liberty repair and before the
margin, the setup repair and the hold cells (tp_2), recovery to 1.0 ns resized
1,280 cells (1,161 down), and the combinational power fell by 0.12 mW against
tp_1, and the worst path moved to pair_gen's queue (queue_head[1] to
pair_record[37]) at +0.626 ns. In tp_4 a probe that timed each step after
the recovery found the second slew repair taking the flow's worst slack from
0.838 to 0.445 ns at global route. The same probe on tp_2's flow (the flow
of routing_12, at four threads) read 1.100 ns after the recovery and
0.528 ns after the slew margin's repair, with no change from the setup
repair, the hold cells or the incremental global route: that repair added
two size-1 buffers for fanout (fanout16053 and fanout16083) on the path from
pair_gen's queue_head[1]. Commit 3fb7ee8 is
tp_2's flow; routing_12's ECO database is byte for byte tp_2's.

Why recovery after the hold cells saved no power at the loads' activity was
not traced: the cells that it sized down were not compared with tp_2's, nor
weighed by their activity.

Repair at global route on routing_12
------------------------------------

From the Liberty repair on (``flow/8_global_route.log``): the Liberty's limits
resized 104 cells and added 240 buffers; recovery resized 1,280 cells (119 up,
1,161 down), 3,012 um2 less cell area, and left the worst setup slack at
1.100 ns in the flow; the slew margin then reached the nets of paths below
2.100 ns (44,006 signal nets held back) and resized 61 cells and added 42
buffers; setup repair found nothing under 0.3 ns; hold repair added 438
cells against 442 in routing_11. At the end of the stage the flow read
+0.528 ns at global route, +0.669 ns on the extracted wires of the ECO, and
sign-off +0.615 ns; the slew margin's repair took the flow's worst slack
from 1.100 to 0.528 ns (see Trials).

Bus at the receiver
-------------------

The bus's centring is routing_11's flow, on the new layout. The flow's ECO
used all four rounds; its routed window read setup +0.245 ns at slow and hold
+0.305 ns at fast, with a last move of -0.042 ns left undone. The receiver
check (``make check-bus-receiver``, per data edge at VIL and VIH), worst bit
per corner in ns:

======  ==================  ==================  ==================  ==================
Corner  routing_11          routing_11          routing_12          routing_12
        with push-out       without             with push-out       without
        (signoff_full_11)   (release_6)         (signoff_full_12)   (signoff_full_12)
======  ==================  ==================  ==================  ==================
slow    setup +0.351        setup +0.409        setup +0.328        setup +0.386
        hold +0.942         hold +0.995         hold +1.016         hold +1.070
typ     setup +2.446        setup +2.527        setup +2.431        setup +2.496
        hold +0.499         hold +0.571         hold +0.545         hold +0.616
fast    setup +3.558        setup +3.613        setup +3.522        setup +3.577
        hold +0.214         hold +0.301         hold +0.239         hold +0.326
======  ==================  ==================  ==================  ==================

The routing_12 columns come from the own checks of signoff_full_12 (with the
push-out) and from the same script run without the push-out table on a copy
of signoff_full_12's reports. With the push-out the two binding margins are
0.328 and 0.239 ns, 0.089 ns apart, within the 0.1 ns aimed at. That is
partly chance: the flow read setup 0.083 ns lower and hold 0.066 ns higher
than sign-off (0.064 and 0.065 ns on routing_11), and the move that its last
round left undone would have put the bus 0.042 ns further towards hold in
sign-off.

Timing, power and supplies
--------------------------

======================================  ======================  ======================  ======================
Figure                                  routing_10              routing_11              routing_12
======================================  ======================  ======================  ======================
worst setup, every mode and corner      +0.521 ns               +0.823 ns               +0.615 ns
counter bank 2 to the frame timer       +0.521 ns               +0.823 ns               +0.698 ns
worst hold                              +0.133 ns               +0.122 ns               +0.133 ns
core clock skew, routed (slow)          0.261 ns                0.261 ns                0.262 ns
lane capture insertion (slow)           0.578 ns                0.578 ns                0.579 ns
buffers and inverters after the ECO     15,557                  15,678                  15,635
delay cells after the ECO               522                     526                     514
core power, virus, workload, idle       62.51, 42.55, 17.29 mW  62.61, 42.62, 17.34 mW  62.35, 42.44, 17.28 mW
combinational power (virus)             5.01 mW                 5.11 mW                 4.83 mW
static drop at 1.25 x virus power       0.518% VDD, 0.394% VSS  0.520% VDD, 0.395% VSS  0.516% VDD, 0.395% VSS
current density, worst ratio            0.336 VDD, 0.398 VSS    0.335 VDD, 0.399 VSS    0.298 VDD, 0.397 VSS
decap                                   56,246 cells            56,218 cells            56,340 cells
wire length                             4,175,490 um            4,184,479 um            4,177,049 um
cell area                               1,139,503 um2           1,139,020 um2           1,133,735 um2
======================================  ======================  ======================  ======================

Figures from signoff_full_10, signoff_full_11 and signoff_full_12 and their
own checks, the power loads from ``make power-loads`` on each build (routing_12:
62.353, 42.444 and 17.275 mW; combinational 4.826 mW), and the cell counts
from the ECO stage's DEF. The core power on all three loads is below release
1.4's, by 0.157, 0.106 and 0.015 mW, which meets the specification's target
of not above it; the idle load's margin is small. Against routing_11 the
combinational power fell by 0.23 mW on the virus load and the clock tree's
stayed (8.710 against 8.716 mW).

Worst setup is +0.615 ns in func and mbist at slow, from
u_pair_gen.queue_head[1] to u_pair_gen.pair_record[37], with three more
pair_gen endpoints from the same register within 0.12 ns of it. The path
has 82 cells with the clock tree, no hold cell among them, and ten
rebuffer cells of the setup repairs, and the two fanout buffers of the
slew margin's repair (0.23 and 0.26 ns in sign-off). Recovery left every path at 1.0 ns
or more in the flow, and the slew margin's repair, which put two size-1
fanout buffers on this path, took it to 0.528 ns.
Worst hold is in shift and capture at fast, from
u_window.g_entry[3].crystal_q[0] into u_pair_gen.g_queue[1].slot_q[89]
(+0.133 ns). The counter bank path that routing_10 and routing_11 had as
their worst is at +0.698 ns. The 0.3 ns margin of the flow stays.

Not checked
-----------

The trial builds lie outside the repository and are not kept with it. Why recovery after the hold cells gave no power at the loads'
activity was not traced. A second ECO pass for the bus's last move was not
run. The recovery's 1.0 ns was tried first; apart from the probe of margins
after the hold cells (0.6 to 1.0 ns), no other value was run.
