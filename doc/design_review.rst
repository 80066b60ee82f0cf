Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below has its failing case, its severity, the fix now
in the specification, and the test or run that covers it with the result of
the last run. Findings R1 to R10 come from the first review of the plan, S1 to
S6 from a second review, and D1 to D4 were found while writing the
specification and the reference model. C1 to C10 were found while closing
the sign-off items after the first full pass, H1 to H5 while preparing the
hand-off, K1 to K10 when release 1.0 was read as a hand-off, L1 to L6
when release 1.1 was read as a tapeout hand-off, and M1 to M3 when release
1.2 was read as a hand-off. G1 is the clock gating of release 1.3, N1 to
N5 were found when release 1.3 was read as a hand-off, P1 to P6 when
release 1.4 was, and W1 to W5 by simulation of release 1.5 at the ports. The
final sign-off run is signoff_full_13.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 25 20 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A marker at a lane's head is popped while the lane is empty; a later
       single of that lane then leaves after a newer single of another lane,
       and its coincidence is lost.
     - serious
     - A marker stays at the head until its lane's next item is present; an
       enabled lane with no head stalls the merge.
     - bench run ``r1`` (the review's sequence, checked against the model);
       assertion that merged timestamps never decrease
     - pass: run ``r1`` and the order assertion, in the bench of sign-off run signoff_full_2
   * - R2
     - One lane 20 us late sending only sparse markers overflows the early
       lanes' FIFOs.
     - serious
     - A marker in every idle slot (80 ns); the skew budget in the
       specification covers the marker gap, crossing, watchdog and stalls.
     - bench run ``r2`` (one lane 20 us late with markers only, then all
       lanes full with 20 us skew); drop counters must stay 0
     - pass: no drops in run ``r2`` (signoff_full_2)
   * - R3
     - BIST started during traffic corrupts the FIFOs, breaks the SRAMs'
       BIST_EN rule and lets March data out as singles.
     - serious
     - BIST start asserts all lane resets and the datapath reset; BIST_EN
       changes with MEN and BIST_MEN low one cycle either side; the FIFOs
       restart empty.
     - bench run ``bist``; assertion in the SRAM wrappers
     - pass: run ``bist`` and the wrapper assertion (signoff_full_2)
   * - R4
     - Counter banks keep power-up or March contents after reset, and the
       first frames emit them.
     - serious
     - Every bank writes zero to all words after rst_n, a datapath reset and
       BIST, as part of the reset.
     - bench run ``counters``; gate-level runs from all ones and random starts
     - pass: run ``counters`` (then r4) on RTL and on both netlists from all ones and random starts (signoff_full_2)
   * - R5
     - Shift mode constrains no port, so sign-off fails it.
     - serious
     - Tester delays of 10 ns in and out on the scan ports at 40 ns; other
       ports held by case analysis or port false paths with reasons.
     - early sign-off of the placed database in mode shift
     - pass: mode shift timed clean at all corners (signoff_full_2)
   * - R6
     - A 2,700 um die cannot hold the east pad row.
     - serious
     - The die is derived from the pad rows and the ring stack.
     - floorplan check of the pad rows and the core inside the ring
     - pass: die of about 3,064 um, every pad row fits (floorplan check in CI)
   * - R7
     - One stopped lane stalls the merge for good.
     - serious
     - Lane enable bits, a watchdog that disables a lane without a head, late
       drops on re-enable.
     - bench run ``r7`` (lane 3 frame held low; lane 3 reset held 200 us)
     - pass: run ``r7`` (signoff_full_2)
   * - R8
     - A balanced link_clk tree across two sides breaks lane capture hold.
     - serious
     - Pin budgets from the link_clk pad; the capture flops in one cluster on
       a short local branch.
     - placed timing at both corners with the pin budgets
     - pass: setup and hold met at both corners (signoff_full_2); capture branch 0.552 to 0.567 ns against 0.6 ns (clock report of layout run routing_3)
   * - R9
     - 16-bit counts saturate in long frames.
     - serious
     - FRAME_LEN limited to 2 s; a saturated count sets a frame flag.
     - bench run ``counters`` (one crystal past 65,535; FRAME_LEN clipping)
     - pass: run ``counters`` (then r9, signoff_full_2)
   * - R10
     - Channels at the minimum halo leave no room for the read-data
       registers.
     - minor
     - Cell channels of twice the halo plus the cell band.
     - floorplan check of channel widths; capacitance of the SRAM DOUT nets
     - pass: channels of 170 um at every SRAM pin edge (floorplan check in CI); DOUT capacitance within limits (signoff_full_2)
   * - S1
     - With 10 ns windows at 50 M singles/s the pair records exceed the
       bus's 25 M/s; a stall on a full out_queue slows the merge and the
       lanes overflow.
     - serious
     - Pair records that find the pair FIFO full are dropped, counted and
       flagged; rate and frame records have their own FIFO and at least half
       of the bus.
     - bench run ``windows`` (wide windows)
     - pass: run ``windows`` (signoff_full_2)
   * - S2
     - A symmetric delayed window doubles the randoms estimate.
     - serious
     - Prompt 0 <= d < W and delayed D <= d < D + W with one W.
     - bench run ``windows`` (uncorrelated singles, prompt against delayed
       rate); model tests of both edges
     - pass: run ``windows``, rates within 4 sigma; model edge tests
   * - S3
     - A datapath reset alone leaves the FIFO pointers inconsistent, and the
       lane port accepts singles while the merge is in reset.
     - serious
     - A datapath reset and the counter clear hold all four lanes in reset.
     - bench run ``resets``
     - pass: run ``resets`` (signoff_full_2)
   * - S4
     - Scan capture joins three asynchronous domains on core_clk and is
       timed in no mode.
     - serious
     - A capture mode (test_mode 1, scan_en 0, core_clk 40 ns) signed off at
       both corners.
     - sign-off timing in mode capture
     - pass: mode capture timed clean at all corners (signoff_full_2)
   * - S5
     - A 1 us watchdog that counts from the lane input either exceeds the
       FIFO margin or discards a late lane's queued singles.
     - serious
     - The watchdog counts only while the merge lacks the lane's head, after
       its queued items are used, and fires at 0.2 us (0.32 us until the
       lane's first item after it enters the merge), inside the budget.
     - bench runs ``r7`` and ``r2``
     - pass: runs ``r7`` and ``r2`` (signoff_full_2)
   * - S6
     - spi_cs_n rising soon after a write's last clock erases the request
       before the core has taken it.
     - serious
     - The completed request, address and data are held in flops that only
       rst_n clears.
     - bench run ``spi`` (spi_cs_n 10 ns and 25 ns after the last edge)
     - pass: run ``spi``, spi_cs_n 1 to 200 ns after the last edge (signoff_full_2)
   * - D1
     - Frames timed on core_clk cycles put singles into the wrong frame by up
       to the lane skew (20 us).
     - minor
     - Frames are defined on the merged timestamps.
     - model tests of the boundary; bench run ``workload``
     - pass: model tests and run ``workload``
   * - D2
     - At full load the output bus needs up to 4,096 x 8 cycles (328 us) for
       one frame's rate records, so a shorter frame would overrun.
     - minor
     - Rate records only for crystals with a count; a frame end during the
       pass is skipped and flagged.
     - bench run ``virus`` (short frames, overrun flag)
     - pass: overrun flag on the overrun frame in run ``virus``
   * - D3
     - A delayed match whose entry came in the previous frame could count in
       either frame.
     - minor
     - Both crystals' increments and the pair total count in the arrival's
       frame.
     - model and bench run ``workload`` across the frame boundary
     - pass: model and run ``workload``
   * - D4
     - Heads exactly 2^23 LSB (131 us) apart have no defined order under the
       24-bit compare.
     - serious
     - Fixed after the RTL freeze: the merge order and the late check compare
       whole 40-bit timestamps (8.6 s). The first answer, that the watchdog
       disables a lane long before such a gap, missed a lane that repeats one
       timestamp, which holds the merge without firing it. After a 140 us
       stall every restarted lane was dropped as late and taken out.
     - bench run ``freeze`` (stalls of 100, 140, 200 and 360 us, then lane
       resets of all lanes and of lane 3 alone)
     - fail on the frozen RTL at 140 and 200 us; pass after the fix
   * - C1
     - Sign-off's routing top layer counts port pins, and each port is its
       bond pad's pin on TopMetal2, so no padded layout could pass it.
     - minor
     - The limit is two goals on signal and clock wire length on TopMetal1
       and TopMetal2 (at most 0). The project's routed layer check measures
       every signal wire and via on the routed database.
     - goals in sign-off; ``make check-routing-layers`` and its bad input
     - pass: 0 um on both top metals (signoff_full_5); no wire or via above
       Metal5 in the routed check
   * - C2
     - The kit's metal fill keeps 1.5 to 2 um from every wire, so Metal2 was
       at 34.68% against 35% and Metal2 to Metal5 under 25% in 6 to 9 windows.
     - serious
     - A second fill pass fills the gaps between routes with shapes of 1 to
       4.5 um, 0.43 um from wires, on the 5 nm grid.
     - drc in sign-off
     - pass: no density marker (signoff_full_4 and signoff_full_5)
   * - C3
     - Fill within 0.43 um of signal wires adds capacitance that the
       extraction, which reads the database, does not see.
     - serious
     - Bound: every wire edge facing fill within 2 um adds twice the
       parallel-plate value with the fill grounded, on every net, in copies
       of the sign-off's parasitics; every mode is timed at both corners with
       and without it.
     - ``make fill-timing``
     - pass under the bound: closest fill 0.42 um, setup -0.314 ns and hold
       -0.006 ns, leaving +0.559 ns and +0.114 ns (parasitics of
       signoff_full_5)
   * - C4
     - The GDS had no bond pads, so it could not be bonded.
     - serious
     - The kit's 70 um bond pad on all 96 pads, 5 um in from the pad's side,
       in the database and the GDS; each port has its pin on its bond pad and
       the supply bond pads are on their nets.
     - drc and lvs in sign-off
     - pass: LVS clean, 1,282 Pad.fR markers where a bond pad meets its I/O
       cell noted and not counted, no other marker (signoff_full_5)
   * - C5
     - Hold into the SRAMs was 0.063 ns after routing, against the 0.1 ns that
       the placement repair aimed for. The SRAMs' fast views are at -55 C
       against -40 C for the cells, and their hold needs move by up to 0.4 ns
       across the slew table.
     - minor
     - 0.1 ns is kept at sign-off: the ECO stage repairs hold to that margin
       on the routed database.
     - slack in sign-off
     - pass: +0.120 ns worst, into u_bank1's SRAM at the fast corner
       (signoff_full_5)
   * - C6
     - With bond pads, each port got a pin on both its pad cell and its bond
       pad, which the router's check in sign-off refuses (DRT-0302).
     - serious
     - Port pins on the bond pads alone.
     - routing in sign-off
     - pass (signoff_full_5), error in signoff_full_4
   * - C7
     - The second fill pass placed Metal3 to Metal5 fill off the 5 nm grid
       (4,160 markers a layer).
     - serious
     - Each fill instance is snapped to the grid, with 10 nm more clearance.
     - drc in sign-off
     - pass (signoff_full_5), fail in signoff_full_4
   * - C8
     - The layout merge and fill scripts exit with status 0 when they stop
       with a message in KLayout's batch mode, so make would go on.
     - serious
     - They raise an error instead.
     - seen by hand on a message exit and an exception
     - fixed
   * - C9
     - The kit's extra DRC rules and the stricter antenna deck had not been
       run.
     - minor
     - Both run once on the final GDS (``make drc-extra``,
       ``make antenna-strict``).
     - the two runs
     - extra rules: no marker (make drc-extra on the routing_5 GDS); stricter
       antenna deck: no marker (make antenna-strict)
   * - C10
     - The functional and BIST constraints drop the hold check to every
       scan flop's SCD pin inside one clock, with no proof.
     - minor
     - ``make check-scan-enable`` traces every SCE pin to the scan_en port.
     - the check and its bad input
     - pass: 10,458 scan flops
   * - H1
     - Hot spots of the virus load were not cleared, since none came near the
       limit, although the counter banks and the northeast quarter are known
       risks.
     - minor
     - A hot spot is defined in the specification; a grid ECO stage widens
       the nearest straps of each and fills their crossings with vias.
     - hot-spot log, ir in sign-off
     - 22 hot spots, all cleared; worst drop at 1.25 times the virus power
       from 10.28 to 8.37 mV on VDD and 8.12 to 6.47 mV on VSS (hot-spot log,
       signoff_full_5)
   * - H2
     - The virus run did not show that all of its load was there at once,
       and its stimulus toggled 40% of the lane pins.
     - minor
     - FIGURE lines with floors for each lane's rate and toggles and the
       pass; a monitor for the SRAM access rates; stimulus at 76%.
     - run ``virus``; ``make check-virus-sram`` and its bad input
     - pass (signoff_full_5)
   * - H3
     - A 16-entry window misses delayed pairs in bursts.
     - minor
     - None; the loss is stated in the specification (13.6% of delayed pairs
       with Poisson singles and the widest windows, none at slot-bound
       arrivals with the reset values).
     - model study; run ``windows`` checks the 16th and 17th entries
     - pass
   * - H4
     - pair_gen forms one record per cycle, so above W = 20 ns at the full
       rate with every sector pair the merge stalls and the lanes overflow.
     - minor
     - None; the limit is stated in the specification.
     - trial of run ``virus`` at 31 ns (not kept)
     - not tested by a kept run
   * - H5
     - The mutant in which the merge's last item survives rst_n was not
       caught after the 40-bit compare.
     - minor
     - Run ``freeze`` restarts after rst_n with the time base 1 ms back.
     - mutants in sign-off
     - pass: the mutant is caught (signoff_full_5)
   * - K1
     - The own timer read func setup at slow +0.599 ns where sign-off read
       +0.873 ns on the same netlist, parasitics and constraints of
       routing_5.
     - serious
     - Sign-off had taken the flow platform's older Liberty of the cells and
       the bank SRAM (revision 0.1.3); the flow and the own timer read the
       kit's released views (0.1.4). The sign-off configuration names the
       kit's views.
     - ``make timer-compare`` (worst path of every mode and corner in both
       timers, 10 ps tolerance) and its bad input
     - the worst setup and hold path of every mode and corner is the same in both timers, to 0.1 ps (make timer-compare on signoff_full_7); the bad input fails by 274 ps
   * - K2
     - Fill stood 0.42 um from signal wires, and its bound took 0.314 ns of
       setup (routing_5).
     - minor
     - Each metal keeps the largest spacing that leaves its lowest density
       window at 27% or more: Metal2 0.43 um, Metal3 and Metal4 0.6 um,
       Metal5 1.0 um (specification, metal fill spacing).
     - fill study on a trial build of routing_6; density in sign-off; ``make fill-timing``
     - density passes in sign-off (signoff_full_7); the bound takes 0.262 ns of setup (0.314 ns in routing_5) and leaves +0.538 ns (make fill-timing on signoff_full_7)
   * - K3
     - The chip had no decap, on a claim that decap breaks M1.b that no run
       showed.
     - minor
     - Decap before detailed routing next to the counter banks, the window,
       pair_gen and the large clock buffers; the claim was tried with decap
       placed after routing and dropped.
     - ``make decap-trial`` on routing_5 (no M1.b marker); DRC and LVS in
       sign-off; ``make decap-estimate``
     - 67,447 decap cells next to the logic; DRC and LVS pass (signoff_full_7); no M1.b marker in the trial; droop bound 35 to 69 mV (specification, Decap)
   * - K4
     - The ECO stage put 760 cells on the routed database of routing_5 for
       52 hold endpoints, which were never listed.
     - minor
     - The endpoints are lane SRAM pins (hold 0.31 to 0.38 ns at fast) and
       collar scan pins; the repair now mends only endpoints below the
       margin, SRAM clock pins get buf_8 leaves, and the flow repairs to
       0.15 ns so that sign-off keeps 0.1 ns with the fill bound.
     - ``make hold-endpoints``; hold in sign-off; ``make fill-timing``
     - 103 ECO hold cells (760 in routing_5); hold +0.117 ns, +0.125 ns with the fill bound (signoff_full_7)
   * - K5
     - In test mode the link and SPI trees took core_clk over one buffer from
       the south pad, and the link registers were clocked 0.5 ns after the
       core (routing_1).
     - minor
     - The tree is built in the capture mode, which balances the trees behind
       the clock muxes against the core tree.
     - clock report of the routed database; capture mode in sign-off
     - link and SPI registers within 0.021 ns of the core registers (routing_7); capture mode setup +2.394 ns, hold +0.117 ns (signoff_full_7)
   * - K6
     - scan_en was held by case analysis in every mode, so its tree to 10,458
       pins was never timed (up to 9.4 ns through 30 small buffers in
       routing_5).
     - minor
     - A sized five-level tree kept from repair but for its root net; the
       shift mode times scan_en with the scan-ins' 10 ns tester budget.
     - clock report (insertion and slew at slow); shift mode in sign-off;
       integration notes, scan test
     - 1.25 to 2.23 ns, edges 0.28 ns at slow (routing_7); shift mode setup +17.932 ns and the scan_en budget passes the constraint check (signoff_full_7)
   * - K7
     - The floorplan put u_bank0 and u_bank1 330 um above the south edge,
       left the south band empty and packed about 70,000 cells into the
       centre at an underived density of 0.60.
     - minor
     - Banks in the south corners and on the side edges around two bands of
       counter logic, the south logic between the south banks, and a placement
       density derived from the rows (0.48).
     - floorplan check; placed and routed timing; drop analysis
     - floorplan check passes; setup +0.800 ns; drop at 1.25 times the virus power 0.720% on VDD (signoff_full_7)
   * - K8
     - The grid ECO widened 31 straps from ring to ring without a lighter edit
       being tried.
     - minor
     - A trial widened the straps only 240 um around the spots, which cleared
       18 of 25 spots; the whole-strap edit stays.
     - grid ECO trial on a trial build of routing_6; hot-spot log; ir in sign-off
     - 16 hot spots cleared with 34 whole straps (hot-spot log, signoff_full_7); the local trial cleared 18 of 25
   * - K9
     - No cell stood ready for a metal-only change.
     - minor
     - 48 groups of 14 spare cells (gates, a mux, buffers and two scan flops)
       spread by logic density, inputs tied, apart from the synthesized count.
     - DRC, LVS and equivalence in sign-off
     - 672 spare cells and 240 tie cells; DRC, LVS and equivalence pass (signoff_full_7); the own scan checks count the spare flops apart
   * - K10
     - The drop maps had no colour scale and coloured the macros, and
       ``make signoff`` ran the four fill passes one after another with no time
       per stage.
     - minor
     - Maps with a scale in mV, one per rail before and after, blank where no
       node lies; ``make signoff`` runs the passes side by side and writes a
       table of minutes per stage.
     - the maps and ``reports/stage_times.txt`` of the final run
     - maps of signoff_full_7 with their scale; the record run took 85.3 minutes, the Metal2 fill pass 23.9 of them beside the other three
   * - L1
     - The kit's extra DRC rules and the stricter antenna deck had run on
       routing_5 only, so the released GDS of routing_7 was unchecked by them.
     - major
     - Both run on the released GDS of routing_7 and on the GDS of every
       release after it.
     - ``make drc-extra``, ``make antenna-strict``
     - routing_7: extra rules pass, 0 antenna markers (run record Extra DRC rules and stricter antenna deck on routing_7); routing_8: extra rules pass, 0 antenna markers (run record Release run of release 1.2)
   * - L2
     - No record judged current density, in the grid or in the clock and
       output nets.
     - major
     - An own check matches every resistor of the sign-off drop analysis to
       its shape or via at 1.25 times virus power, and judges signal nets by
       their rectified average current, against the kit's limits.
     - ``make check-em`` in ``make signoff``; bad case a narrowed strap
     - routing_7: worst 0.48 of the limit; routing_8: worst 0.51 of the limit, a VSS Metal1 followpin (signoff_full_8, release_3)
   * - L3
     - The 18 bus outputs switched on one edge through three IOVDD/IOVSS pairs
       with the 30 mA cell: 2.08 V of IOVSS bounce at the fast corner with
       5 nH, against a 0.4 V margin. The 10 pF load above the pads' Liberty
       limit was not stated.
     - major
     - Four supply pairs among the outputs, at most five outputs to a supply
       pad, the 16 mA cell; 3 nH per supply path stated as an assumption; the
       exception and each output's edges at 10 pF in the specification, the
       integration notes and the README.
     - ``make check-io-bounce`` in ``make signoff``; bad cases all outputs on
       one pair, RTL copies
     - 0.356 V at the fast corner at 3 nH, within the margin up to 3.37 nH; bus against out_clk +1.600 ns setup, +0.392 ns hold (signoff_full_8)
   * - L4
     - The clock-tree and global-route stages added about 2,400 hold cells
       (2,056 and 382 in routing_7) that no record explained.
     - major
     - Endpoints listed by kind per stage; SRAM clocks ahead of their
       registers; scan chains regrouped by clock leaf; stage margins from each
       timer's correlation with sign-off (run record Hold padding before
       routing).
     - ``make hold-cells``, the stages' hold reports, ``make fill-timing``
     - routing_8: 764, 421 and 121 hold cells by stage, 1,306 in all (14,096 um2, 0.52 mW), against 2,056, 382 and 103 in routing_7; hold +0.125 ns, +0.128 ns with the fill bound, setup +0.948 ns (signoff_full_8)
   * - L5
     - Release 1.1 was not one clean build: the record run's own checks
       failed, a second checkout rewrote the final database after sign-off,
       and the hand-off copied committed maps and a log read from a cache
       folder.
     - major
     - One clean checkout and build for the record run, the release run and
       every post step; the hand-off draws the maps and writes the log from
       the run it hands off and fails on a log of another database.
     - ``make signoff`` with ``--record`` and ``--release``, ``make
       handoff``; bad case a stale hot-spot log
     - signoff_full_8 ended SIGNOFF PASS and exit status 0 with the own checks in a clean checkout (117.5 min); release_3 on the same build rebuilt nothing and passed; the hand-off was drawn from release_3; the stale log fails (``make handoff-stale-log-bad``)
   * - L6
     - Figures without a run: a lane capture insertion of 0.573 ns against
       0.569 and 0.568 ns elsewhere, a flow-to-sign-off difference given for
       one mode, a pad table from routing_5, no slack per lane input or bus
       output.
     - minor
     - Figures quoted from the commands that make them, in the run record of
       the release layout.
     - ``make check-targets``, ``make flow-vs-signoff``, ``make pad-table``,
       ``make io-slack``
     - lane capture 0.578 ns from the target check's line; flow minus sign-off -144.3 to +104.3 ps in slow setup over the modes; pad table of routing_8; every lane input and bus output per mode (run record Layout run routing_8)
   * - G1
     - Every register was clocked on every cycle, whether it loaded or not:
       clock tree and register clock pins took 49.7 of the core's 90.6 mW
       on the virus load and 49.5 of 56.3 mW on an idle interval (release
       1.2, run record Clock gating).
     - major
     - Enables written in the RTL through clock_gate in every unit where the
       estimate shows a saving, 165 gates with scan_en as their test enable;
       gates placed at their flops; the tree built through them. The power
       target of release 1.3 is the reason for this RTL change.
     - sign-off's power check on three loads (``make power-loads``), the
       estimate (``make gating-estimate``); bench, mutants, coverage and
       equivalence on both netlists
     - routing_9: core power 43.3 mW on the workload (-40.1%, target -15%) and 17.4 mW idle (-69.1%, target -40%), virus 123.2 mW (147.1); bench 17 of 17, mutants 27 of 30 and 17 of 20, coverage 99.1% and 97.2%, equivalence and gatesim on both netlists; gating slack +1.304 ns setup, +0.301 ns hold (signoff_full_9, run record Clock gating)
   * - M1
     - With the 16 mA cell, out_clk rises in 3.75 ns at slow into 10 pF, and
       an LVCMOS receiver switching at VIL or VIH left the bus +0.09 ns of
       setup at slow and +0.17 ns of hold at fast when each data edge is
       timed (release 1.2): the launch registers stood 0.5 to 2.2 mm from
       their pads, and the flow's two-corner hold repair padded the bits
       unevenly, which spread them by 0.8 ns at slow.
     - major
     - Receiver levels stated (VIL 0.8 V, VIH 2.0 V); launch registers at
       their pads; a delay chain in front of each pad that brings every bit
       to it together; the bus left out of the flow's hold repair; out_clk
       on the 30 mA cell. out_clk switches on the data's edge, so it stays in
       the bounce sum.
     - ``make check-bus-receiver`` in ``make signoff`` (both data edges
       timed again in sign-off's database, moved by the pads' transistor-level
       crossings of VIL and VIH); bad cases a negative slack, a missing
       port, an unparsed line, a missing report
     - routing_9: at the receiver's levels +0.246 ns setup at slow (out_data[8]) and +0.249 ns hold at fast (out_valid), against +0.090 and +0.166 ns for release 1.2 (signoff_full_9, run record I/O supplies and output switching)
   * - M2
     - The bounce pass rested on a linear estimate at an assumed 3 nH; the
       transistor-level run stopped with "Timestep too small" at every
       inductance.
     - major
     - The run converges once the kit's clamp diode has a hard breakdown at
       its own voltage (its charge stepped at zero bias), with gear
       integration, a 10 ps step and the operating point as start. The
       quiet outputs decide; 3 nH is stated as about 2 mm of bond wire and
       1 nH of lead (QFN or wire-bonded BGA). The linear estimate proved
       not to be an upper bound.
     - ``make check-io-bounce-spice`` in ``make signoff``; bad cases a deck
       that stops, a missing measurement
     - quiet output 0.383 V at 3 nH and fast with out_clk on 30 mA (0.363 V on release 1.2), within 0.4 V up to 3.24 nH; die IOVSS rail 0.758 V, stated for the package
   * - M3
     - In capture mode the link and SPI registers moved from within
       0.021 ns of the core registers' mean (routing_7) to +0.081 and
       -0.151 ns (routing_8), and no record traced why.
     - minor
     - Traced from the clock reports: the tree builder balances the
       branches behind the test clock muxes against the core tree to about
       0.15 ns at the tree stage, on estimated wires, and routing moves each
       tree by a different amount. No fix: the offsets act only in the
       capture mode, where sign-off passes, and the hold cells that they
       cost stayed at the level of routing_8.
     - clock reports of the tree stage and the routed layout; ``make
       hold-trees`` (hold cells by the trees of launch and capture)
     - routing_9: +0.002 and -0.147 ns at slow (+0.138 and -0.108 ns after the tree); hold cells from core to link registers 296 (281 in routing_8), none to the SPI registers beyond one cell; capture-mode slack passes (signoff_full_9)
   * - N1
     - Release 1.3 kept the core of the RTL freeze (2,304 um), sized for the
       ungated netlist, so its floorplan started at 50.96% against the
       specification's 53%, and the targets check had been widened to "at
       most 53.5% in the freeze's core" to pass.
     - major
     - Core sized for 53% from the gated netlist (2,258.4 um, die 3,019 um);
       the floorplan stage stops outside 53 +- 0.5% and checks each pad row
       against the ring; macro places, channels, grid, spare tiles and decap
       follow from the core edges and the data flow (specification, Die and
       channels).
     - targets check, two-sided again, with bad cases below (38.35%) and
       above (59.64%) the band; floorplan check; sign-off
     - routing_10: 53.01% at the floorplan, die 9,114,361 um2 against 9,394,225 um2 (-3.0%), not pad-limited (east row needs 2,350 of 2,379 um, bond pads 11 um apart); signoff_full_10 SIGNOFF PASS on the new outline, drop 0.518% and 0.394% at 1.25 x virus power, hold +0.135 ns with the fill bound
   * - N2
     - Release 1.3 needed 2,261 hold cells against release 1.2's 1,306. The
       copies between registers of different clock gates parted five levels
       above the gates, where the 5% derates are not removed (+0.078 ns
       clock term at a +0.010 ns skew), and had lost the enable
       multiplexers' data delay.
     - minor
     - One gate for registers that share an enable (window, counter bank
       read data); gates that copy into each other placed together; scan
       chains ordered by gate before leaf; SRAM clock trunks moved up the
       tree until the SRAM is clocked 0.45 ns ahead of its old leaf. No
       margin changed.
     - ``make hold-cause`` (every hold cell charged to its path's clock
       groups and terms), ``make hold-cells``; bench, mutants and
       equivalence on the RTL change
     - routing_10: 1,141 hold cells (clock tree 560, global route 439, ECO 142) against 2,261 in routing_9 and 1,306 in routing_8; gate-to-gate cells 610 (1,163), SRAM inputs 250 (801); bench, mutants (same six survivors) and equivalence pass; hold +0.133 ns in signoff_full_10
   * - N3
     - The bus's per-bit delay corrections were constants read from one
       trial layout's routed slack, and the receiver-level margins left out
       the push-out of simultaneous switching (about 0.14 ns at fast).
     - minor
     - Chains of two delay cells of one footprint; the routed ECO sets each
       chain again from its bit's extracted arrival in up to three rounds,
       to within 0.04 ns of the median at slow; the receiver check takes
       the push-out from a transistor-level table at every corner.
     - ``make check-bus-receiver`` with the push-out table of ``make
       bus-pad-pushout``; the ECO's bus lines in the layout log
     - routing_10: bits at their pads 0.42 ns apart at slow before the ECO, 0.08 ns after three rounds; at the receiver's levels with the push-out +0.704 ns setup at slow and +0.086 ns hold at fast (release_5), +0.761 and +0.173 ns without it (signoff_full_10); push-out at most 0.125 ns (fast)
   * - N4
     - Mutant 108 (a counter bank's read-pending bit) survived release 1.3
       unanalysed, although a counter read of that bank might then never
       complete.
     - minor
     - Analysed by a probe outside the locked bench: the mutation keeps a
       request for one cycle only, and every counter read of the bench
       meets an idle bank. The bit is needed and the design is correct; the
       bench hole (no counter read during traffic) is listed for the next
       change of the bench (verification document, Mutants and coverage).
     - ``tests/probes/mutant108/run.sh`` on the sources and a mutated copy
     - the probe passes on the good RTL (16 of 16 reads during traffic) and fails on the mutated copy and on sign-off's mutated netlist (12 of 16); bench runs identical on both; signoff_full_10 draws the same survivor
   * - N5
     - The lane inputs' trip point follows the core VSS with 0.19 to
       0.21 V of margin to a 0.4 V low, while the die's IOVSS rail bounces
       0.758 V when the bus switches; the coupling where the package joins
       IOVSS and VSS was not estimated, and the slow corner's trip point
       was not solved.
     - major
     - Slow trip point solved once the protection resistor's substrate
       node is tied (0.560 V, no hysteresis at any corner); the lane inputs
       simulated at 0.4 and 2.4 V while the east row switches, with grounds
       apart and joined; the integration notes require separate IOVSS and
       VSS paths to the board, because a joined plane lifts the bus's quiet
       outputs above 0.4 V.
     - ``make check-lane-input-margin`` in ``make signoff`` (floor 0.1 V,
       grounds apart and a 1 nH shared plane); bad cases a low margin, a
       short waveform, a sweep that does not end
     - low margin at least 0.154 V apart and 0.137 V with 1 nH shared (both at slow), high margin at least 1.53 V, no p2c glitch; 0.093 V at slow with 4 nH shared; quiet bus output 0.534 V at 0.5 nH shared (fast)
   * - P1
     - The bus kept +0.704 ns of setup at slow but only +0.086 ns of hold at
       fast at the receiver's levels with the push-out, because its place
       was a constant common delay (1.98 ns) and the median bit.
     - minor
     - The clock tree and ECO stages read the receiver's window on the
       current layout (both edges, slow and fast, crossings and push-out
       from the pad decks) and move every chain by the delay that gives the
       largest least margin; no common delay is set by hand.
     - ``flow/bus_window.tcl`` in the layout log; ``make
       check-bus-receiver`` with and without the push-out
     - routing_11: with the push-out +0.351 ns setup at slow and
       +0.214 ns hold at fast (signoff_full_11), 0.137 ns apart against
       0.618 ns; without it +0.409 and +0.301 ns. The flow's own
       window put them 0.012 ns apart; its extraction reads the bus about
       0.065 ns towards hold against sign-off. routing_12 (release 1.5):
       +0.328 and +0.239 ns with the push-out (signoff_full_12), 0.089 ns
       apart, within the 0.1 ns aimed at, partly because the flow's last
       round left a move of -0.042 ns undone; without it +0.386 and
       +0.326 ns.
   * - P2
     - The bounce check (worst pair alone, 0.383 V) and the lane-margin deck
       (the six VDD pad cells lumped on the worst pair, 0.422 V) judged the
       same quiet output against 0.4 V and disagreed; neither was the
       layout.
     - minor
     - One deck of the I/O ring built from the final layout: every pad cell
       of the ring from the kit's netlist, the ring rails' resistance per
       segment from their geometry, 3 nH per bond wire; the bounce check and
       the lane-margin check both run on it.
     - ``make check-io-bounce-spice`` and ``make check-lane-input-margin`` on
       the ring deck; ``make check-io-ring-bad`` (a deck without the pad
       cells, a deck with them lumped on the worst pair)
     - routing_11 (release_6) and routing_12 (signoff_full_12's own checks), the same ring: quiet low output 0.182 V at 3 nH fast in both checks (worst-pair deck 0.383 V, lumped deck 0.422 V), within 0.4 V to 6 nH, the end of the check's sweep; bad variants lower it by 0.011 and 0.007 V; lane margins at least 0.137 V; no change of the pads needed
   * - P3
     - Six mutants survived signoff_full_10 (1, 19, 24, 96, 108, 109), and
       the bench, locked for releases 1.3 and 1.4, had no counter read
       during traffic.
     - minor
     - Bench run counters+counter_reads: 16 counter reads of each bank
       during traffic on its lane, one core cycle apart in the slot. The
       other five have written reasons (verification document, Mutants and
       coverage). Nothing was removed from the bench.
     - sign-off's mutants and coverage checks; the mutant 108 probe
     - mutant 108 caught in signoff_full_11 and signoff_full_12; control mutants 18 of 20
       (17 of 20 in signoff_full_10), all 27 of 30; coverage 99.1% lines,
       97.2% branches; 1, 19, 24, 96 and 109 stand with reasons
       (timing left free, 2^32 cycles, equivalent at the ports)
   * - P4
     - The counter bank's unit testbench no longer built after the clock
       gates got a scan_en port, and no unit testbench ran in make or CI.
     - minor
     - scan_en tied low and the late check's timestamp at 40 bits in the
       three testbenches, no check changed; ``make unit`` in ``make test``.
     - ``make unit``; ``make check-unit-bad`` (a window whose prompt test
       takes its upper edge)
     - 7 of 7 unit runs pass in the four-state simulator (4 s); the bad
       copy fails all three merge and window runs (143 errors on seed 1);
       CI passed on commit c7e5ffb
   * - P5
     - Worst setup fell from +0.947 ns to +0.521 ns (counter bank 2's stage
       2 to the frame timer's closing flags) on a core 2% smaller.
     - minor
     - Cause: four long nets on the path driven by size-1 cells, which the
       flow read 0.41 ns better than sign-off (8 to 12% less capacitance,
       multiplied by edges up to 1.6 ns), so repair left them. Repair at
       global route keeps edges within 1.0 ns on the nets of paths within
       1.0 ns of the worst slack; power is recovered first from paths with
       more than 1.0 ns in the flow; the 0.3 ns margin stays.
     - sign-off's slack check; the flow's stage summaries; ``make
       power-loads``
     - routing_11: worst setup +0.823 ns on the same path with the margin on
       every net, but core power 62.61, 42.62 and 17.34 mW, above release
       1.4's by 0.05 to 0.10 mW. routing_12 (margin confined, power
       recovered): core power 62.35, 42.44 and 17.28 mW, below release 1.4's
       62.51, 42.55 and 17.29 mW; the counter bank path at +0.698 ns; worst
       setup +0.615 ns, now on pair_gen's queue (queue_head[1] to
       pair_record[37]), where the slew margin's repair put two size-1
       fanout buffers after the recovery;
       hold +0.133 ns (signoff_full_12)
   * - P6
     - The README's list of known limits held a table row pasted with a
       stray word, and several figures of the README, the integration notes
       and the verification document named no run or an older one.
     - minor
     - The three documents read through as a hand-off; the pasted line,
       broken tables, stale figures and missing run names corrected.
     - reading; docutils renders the integration notes and the
       verification document without a warning
     - README, integration notes and verification document of release 1.5
   * - W1
     - A lane that stops after a marker is never taken out: the marker waits
       at its head for a successor, counts as an item and clears the
       watchdog in every cycle, so the merge stalls for good and the other
       lanes overflow.
     - serious
     - A lane has an item for the watchdog only when its head is a single or
       its successor is present (RTL 341f8ab).
     - bench test watchdog_marker in run r7
     - pass: the lane is out within 0.5 us and pair records go on
       (signoff_full_13); fails on release 1.5's RTL (STATUS 0, 4.8 us with
       no pair record)
   * - W2
     - A lane that re-enters the merge behind it is taken out again by its
       watchdog after four or five late drops, since the starving cycles
       between late drops add up to 20.
     - serious
     - A late drop clears the watchdog's count (RTL 341f8ab). A lane whose
       items stay late holds the merge for as long as it sends them.
     - bench test watchdog_late (12 slots behind, by the enable bit and by a
       lane reset) and the stale-lane step of run r7
     - pass (signoff_full_13); both fail on release 1.5's RTL (watchdog
       after 4 or 5 late drops)
   * - W3
     - A healthy lane is now and then taken out at the end of a clear: its
       first item takes 20 or 21 core cycles through the link side's reset
       release, the slot phase, the item and the pointer crossing, against
       the limit of 20.
     - serious
     - From the lane's entry into the merge until its first item or late
       drop the limit is 32 cycles (RTL 341f8ab); the skew budget in the
       specification takes 320 ns for it.
     - bench test watchdog_clear (15 datapath clears, link_clk 1% slow,
       first frame beat stepped over the slot; a lane silent after a clear)
     - pass (signoff_full_13); fails on release 1.5's RTL (STATUS 0x8 at
       the clear whose first frame beat is just missed)
   * - W4
     - One lane's backlog leaves at 2.5 core cycles an item and two lanes'
       at 1.27, against 2 and 1: the prefetch entry that the merge takes in
       a cycle still counts as full when the next read could start.
     - minor
     - That entry counts as free (RTL 341f8ab).
     - bench test drain in run workload
     - pass: 2.000 and 1.016 cycles an item (figures of signoff_full_13);
       release 1.5's RTL gives 2.50 and 1.27
   * - W5
     - DELAY_OFFSET written while pair_gen holds arrivals changes the time
       difference of delayed records whose match used the old offset.
     - minor
     - The offset of the range test travels with the match vectors and
       waits with the arrival in pair_gen's queue (RTL 341f8ab).
     - bench test offset_change in run windows
     - pass (signoff_full_13); fails on release 1.5's RTL (10 records with
       d - 0 after the write)
