Layout run routing_13
=====================

Layout run routing_13 is the layout of release 1.6. ``make signoff
SIGNOFF_FLAGS=--record`` built it in a clean checkout of commit 2e630fc with
its own empty build folder, from synthesis to GDS with eight threads, ran the
whole sign-off (signoff_full_13) and then the project's own checks. The
release run, the decks, the power loads, the hand-off and every record below
ran on that same build afterwards.

Against routing_12 only the RTL changed: the five mends of review table W1
to W5 (commit 341f8ab). The flow, the constraints, the floorplan outline, the
pads, the margins and the bus's centring are release 1.5's, so this is a new
layout from synthesis on, not an ECO of routing_12. An earlier build of the
same RTL was lost with its machine before its sign-off ended; no figure here
comes from it.

Stages
------

The minutes of each stage, from ``build/flow/reports/stage_times.txt`` of
the record run (the four metal fill passes ran side by side):

==============================  ======================
Stage                           Minutes
==============================  ======================
synthesis to detailed place     0.3
clock tree                      1.5
global route                    2.0
detailed route                  0.5
ECO                             1.2
finish and export               0.3
drop before the grid ECO        9.8
grid ECO                        0.6
GDS merge                       0.3
kit fill                        10.2
dense fill Metal2 to 5          36.2, 9.5, 10.4, 8.7
fill merge, database            0.6
sign-off (signoff_full_13)      67.8
own checks                      58.0
whole run, wall clock           189.6
==============================  ======================

The command ended with exit status 0. Sign-off and the own checks ran
with both decks and the power loads beside them on the same machine.

Flow figures
------------

======================================  ======================  ======================
Figure                                  routing_12              routing_13
======================================  ======================  ======================
cells, synthesis                        43,419                  43,680
utilization at the floorplan            53.01%                  53.22%
global route, slow (after repair)       +0.528 ns               +0.862 ns
power recovery at global route          1,280 cells resized     taken back
detailed route, slow                    not recorded here       +0.785 ns
ECO, slow setup and hold                not recorded here       +0.785, +0.289 ns
ECO, fast hold                          not recorded here       +0.144 ns
router DRC after the ECO                0                       0
buffers and inverters after the ECO     15,635                  16,226
delay cells after the ECO               514                     489
decap                                   56,340 cells            66,227 cells (815,351 um2)
wire length                             4,177,049 um            4,233,516 um
cell area after the ECO                 1,133,735 um2           1,149,154 um2
======================================  ======================  ======================

The routing_13 figures come from the stage logs of this build
(``flow/1_floorplan.log`` to ``flow/10_eco.log``, the ``decap:`` line of
``flow/9_detail_route.log``) and from the ECO stage's DEF, whose cells were
counted by master name (sg13g2_buf, inv, clkbuf and clkinv; sg13g2_dly).

Repair at global route
----------------------

From the Liberty repair on (``flow/8_global_route.log``): the Liberty's
limits resized 97 cells and added 267 buffers, and the flow then read
+0.862 ns at slow, the worst path ending at u_frame_timer.boundary[39].
Power recovery (``repair_timing -recover_power 100 -setup_margin 1.0``)
found that path below its 1.0 ns margin and was taken back whole (RSZ-9930:
it saved no area, or it cost slack), so no cell was sized down; in
routing_12 the worst path lay above the margin and recovery sized 1,161
cells down. The slew margin then reached the nets of paths below 1.862 ns
(44,972 signal nets held back) and resized 16 cells and added 19 buffers;
hold repair added 554 cells (438 in routing_12). The combinational power of
the virus load is 5.091 mW against 4.826 mW in routing_12. In routing_12's
trials recovery took it 0.12 mW below the same flow without recovery (tp_2
against tp_1, run record routing_12, Trials); the rest of the 0.265 mW was
not traced. The 1.0 ns margin was not changed for release 1.6.

Bus at the receiver
-------------------

The flow's ECO used all four rounds; its routed window read setup +0.317 ns
at slow and hold +0.263 ns at fast, with a last move of +0.038 ns left
undone. The receiver check
(``make check-bus-receiver``, per data edge at VIL and VIH), worst bit per
corner in ns:

======  ==================  ==================  ==================  ==================
Corner  routing_12          routing_12          routing_13          routing_13
        with push-out       without             with push-out       without
======  ==================  ==================  ==================  ==================
slow    setup +0.328        setup +0.386        setup +0.376        setup +0.434
        hold +1.016         hold +1.070         hold +0.890         hold +0.943
fast    setup +3.522        setup +3.577        setup +3.541        setup +3.596
        hold +0.239         hold +0.326         hold +0.194         hold +0.281
======  ==================  ==================  ==================  ==================

The routing_13 columns come from the own checks of signoff_full_13 (with
the push-out) and from the same script run without the push-out table on a
copy of signoff_full_13's reports. With the push-out the two binding margins
are 0.376 and 0.194 ns, 0.182 ns apart, against the 0.1 ns aimed at. The
flow read setup 0.059 ns lower and hold 0.069 ns higher than sign-off
(0.083 and 0.066 ns on routing_12); in routing_12 the flow's own window was
off centre by about as much the other way, and in routing_13 it was not.
Both margins hold.

Timing, power and supplies
--------------------------

======================================  ======================  ======================
Figure                                  routing_12              routing_13
======================================  ======================  ======================
worst setup, every mode and corner      +0.615 ns               +0.745 ns
worst hold                              +0.133 ns               +0.136 ns
core clock skew, routed (slow)          0.262 ns                0.283 ns
lane capture insertion (slow)           0.579 ns                0.579 ns
hold cells (tree, global route, ECO)    560, 451, 152           537, 554, 262
core power, virus, workload, idle       62.35, 42.44, 17.28 mW  62.93, 42.65, 17.33 mW
combinational power (virus)             4.83 mW                 5.09 mW
SRAM power (virus)                      29.2 mW                 29.52 mW
static drop at the virus power          0.413% VDD, 0.316% VSS  0.485% VDD, 0.372% VSS
current density, worst ratio            0.298 VDD, 0.397 VSS    0.407 VDD, 0.352 VSS
======================================  ======================  ======================

Figures from signoff_full_12 and signoff_full_13 and their own checks, the
power loads from ``make power-loads`` on each build (routing_13: 62.931,
42.652 and 17.325 mW; combinational 5.091 mW, SRAMs 29.516 mW), the hold
cells from ``make hold-cells`` and the clock figures from the flow's routed
clock report (``flow/reports/clock_routed.txt``; core_clk insertion 1.982 to
2.265 ns at slow).

Worst setup is +0.745 ns in func and mbist at slow, from
u_frame_timer.length_lsb[1] to u_frame_timer.boundary[39], the path that
held power recovery back at global route. pair_gen's queue path, worst in
routing_12, is not among the 30 paths of sign-off's setup report in func at
slow; the next is u_estimator.product[25] at +0.751 ns. Worst
hold is +0.136 ns at fast in every mode, from u_window.stage3_crystal[8]
into u_window.match_crystal[8].

The hold cells rose from 1,163 to 1,353, above release 1.2's 1,306. ``make
hold-cause`` charges 801 of them to copies between the registers of two
clock gates (607 in routing_12), and by unit the most lie within u_merge
(232) and u_window (205); routing_12's hold-cause reports were not kept, so the rise
was not compared unit by unit. The drop at the virus power rose from 0.413%
to 0.485% on VDD; its worst point lies at sram_clock_trunk_10, beside
counter bank u_bank2 near the core's centre, where the grid ECO widened
straps (hot-spot log).

Not checked
-----------

The SRAMs' rise on the virus load goes with the counter banks' access
rates (0.736 to 0.763 per cycle against 0.728 to 0.754); it was not split by
bank or port. Why the decap rose by 9,887 cells with the same settings was not
traced; the decap goes into free sites within 5 um of the cells of the
counter bank update logic, the window, pair_gen and the large clock buffers,
and the placement of routing_13 is a new one. No trial with another
recovery margin was run, since release 1.6 changes the RTL alone.
