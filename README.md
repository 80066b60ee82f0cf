# Ascolite-CP

Ascolite-CP is the coincidence processor of a four-sector PET scanner with
1,024 crystals per sector. It merges four 8-bit lanes of time-sorted singles
into one stream of up to 50 M singles/s, tests every arrival against a prompt
and a delayed window, counts singles and delayed coincidences per crystal in
four SRAM counter banks, estimates each crystal's randoms from the singles at
the end of each frame, and sends prompt, delayed, rate and frame records on a
16-bit output bus. An SPI port holds the registers and starts the memory BIST.
It is one flat level, `ascolite`, in IHP SG13G2 at 100 MHz, with eight SRAMs,
a process monitor and 96 pads with bond pads.

![Routed layout of ascolite](doc/ascolite_layout.png)

**Status: signed off, release 1.6.** Layout run routing_13 was built by
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit 2e630fc
with its own empty build folder, from synthesis to GDS. Its sign-off run
signoff_full_13 ended SIGNOFF PASS with 29 checks, and with the project's own
checks the command ended with exit status 0 (189.6 minutes). On the same
build, with the checkout moved to commit 85183c4, which adds only the
recorded figures, release run release_8 (`SIGNOFF_FLAGS=--release`) rebuilt
nothing and ended SIGNOFF PASS with the release bars (30 checks, record 29 of
29), its own checks passing with exit status 0 (125.5 minutes). The kit's
extra DRC rules, the stricter antenna deck, the power loads and `make
handoff` ran on the same build (run record Release run of release 1.6). The
handed-off GDS has SHA-256 b49b086aaeef1915d2b7218947541fbc87074834ca1b85ab97153291cef0f390 and the sign-off database
39ab415fc8183cb944b820cadb98f0211823ccacd05d1c07db6c692d245078da. The figures below come from signoff_full_13 unless a row names
another run. Three targets that earlier releases met are not met on
routing_13: core power not above release 1.4's, the bus centred within
0.1 ns at the receiver, and hold cells not above release 1.2's count (see
Closed and open).

Release 1.6 mends five faults of release 1.5's RTL that simulation at the
ports found (review table W1 to W5, RTL commit 341f8ab): a lane that stops
after a marker hung the merge, a lagging lane was taken out by its watchdog
whenever it entered the merge again, a healthy lane was now and then taken
out at the end of a clear, a lane's backlog left at 2.5 core cycles an item
instead of 2, and a delayed record formed after a DELAY_OFFSET write carried
the new offset although its match was made with the old one. Each has a
bench test that fails on release 1.5's RTL and passes on release 1.6's (run
record Release run of release 1.6). The flow, the constraints, the
floorplan, the pads and every margin are release 1.5's; routing_13 is a new
layout of the mended RTL, not an ECO of routing_12. No ECO script, patch or
metal change of the flow became unneeded with it: the routed ECO and the
grid ECO are stages of the flow and ran in routing_13 as in routing_12.
Release 1.5 (routing_12, signoff_full_12, release_7, commits 3fb7ee8 and
83c4e74), release 1.4 (routing_10, signoff_full_10, release_5, commits
a35ad11 and 16626e5), release 1.3 (routing_9, signoff_full_9, release_4,
commits b6abd94 and d5c1708), release 1.2 (routing_8, signoff_full_8,
release_3, commits 35e0518 and fcc690f), release 1.1 (routing_7, release_2,
commit 3675d55) and release 1.0 (release_1, commit 759b765) stay buildable
from their commits.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 100 MHz in func and mbist, 25 MHz in shift and capture, at slow and fast | setup +0.745 ns, hold +0.136 ns, 72 of 72 slack items | signoff_full_13 |
| Clock gates' enables | met in every mode at both corners | setup +0.987 ns, hold +0.300 ns at the 131 gates | make gating-slack on routing_13 (signoff_full_13's reports) |
| Core power, virus run | none in release 1.6; release 1.5's target was not above release 1.4 (62.51 mW) | 62.93 mW (122.74 mW with the pads): 0.58 mW above release 1.5 and 0.42 mW above release 1.4, so release 1.5's target is no longer met (see Power by load) | make power-loads on routing_13 |
| Core power, workload run (four lanes at line rate, two frames) | as above (release 1.4: 42.55 mW) | 42.65 mW, 0.10 mW above release 1.4 | make power-loads on routing_13 |
| Core power, idle interval (frames run, no single) | as above (release 1.4: 17.29 mW) | 17.33 mW (17.325 mW), 0.04 mW above release 1.4 | make power-loads on routing_13 |
| Hold margin at the fast corner, fill bound included | 0.1 ns | +0.128 ns with the bound (+0.136 ns without); setup +0.596 ns with it | make fill-timing on routing_13 (signoff_full_13's reports) |
| Sustained singles rate, four lanes at line rate | at least 50 M/s | 50.0 M/s (bench_singles_msps) | signoff_full_13 |
| Merge selection and head advance | one cycle, so that the merge takes an item in every cycle while lanes have items | two lanes' backlog leaves at 1.016 core cycles an item, one lane's at 2.000 (bench test drain, bounds 1.1 and 2.15; figures bench_drain_two_lanes_cycles and bench_drain_one_lane_cycles) | signoff_full_13 |
| Merge output to output-queue entry | within six core cycles | 5 cycles over 3,347 uncontended arrivals of the workload run (four-state simulator, seed 1) | own target check in signoff_full_13's own checks |
| Starting utilization; die | square core at 53% +- 0.5%; die at most 9,394,225 um2 (goal) | 53.22% at the floorplan, core 2,258.4 x 2,256.66 um (5,096,441 um2); die 3,019 um, 9,114,361 um2; not pad-limited (release 1.4's outline) | targets check and sign-off on routing_13 |
| Static IR drop at 1.25 x virus power | 2% per rail | 0.606% (7.27 mV) VDD, 0.464% (5.57 mV) VSS | signoff_full_13 |
| Hot spots of the virus load, cleared and logged | every hot spot by the specification's rule | 12 hot spots (6 on VDD, 6 on VSS), all cleared (VDD 8.56 to 7.27 mV, VSS 6.24 to 5.57 mV), 30 straps widened | hot-spot log, routing_13 (release_8) |
| Current density at 1.25 x virus power | every grid segment, via and signal net within the kit's limits (105 C) | worst 0.407 of the limit on VDD, 0.352 on VSS; signal nets 61.1 uA at most (a clock net) against 0.36 mA | make check-em in signoff_full_13's own checks |
| I/O bounce, 18 outputs on one edge into 10 pF | a quiet output within 0.4 V at 3 nH per supply path (assumption), transistor level | 0.182 V on a quiet low output at the fast corner (0.132 V high), on the whole pad ring of the final DEF; within the margin to 6 nH, the end of the check's sweep, and to about 11 nH in an extended sweep of the same ring on release 1.4's layout; IOVSS rail 0.391 V | make check-io-bounce-spice in signoff_full_13's own checks |
| Output bus against out_clk | 4.0 ns output delay, 10 pF, at a receiver's VIL and VIH with the push-out of simultaneous switching, centred | not centred: with the push-out, setup +0.376 ns at slow and hold +0.194 ns at fast, 0.182 ns apart against the 0.1 ns aimed at (release 1.5: +0.328 and +0.239 ns, 0.089 ns apart); without it +0.434 and +0.281 ns (the same check without the push-out table, on signoff_full_13's reports) | make check-bus-receiver in signoff_full_13's own checks |
| Lane inputs while the bus switches | at least 0.1 V to the trip point, grounds apart and with 1 nH shared | low 0.153 V apart, 0.137 V with 1 nH shared (slow); high 1.56 V or more in the judged cases; no glitch; on the ring deck, whose quiet output reads 0.182 V apart and 0.403 V with 1 nH shared (fast) | make check-lane-input-margin in signoff_full_13's own checks |
| Lane inputs against link_clk | 4.5 ns and 1.0 ns input delay | worst setup +3.658 ns at slow (lane0_data[0]), worst hold +0.846 ns at fast (lane1_frame) | make io-slack on routing_13 (signoff_full_13's reports) |
| Lane capture clock insertion | at most 0.6 ns, slow | 0.579 ns | own target check on routing_13 |
| Core clock skew | at most 0.3 ns | 0.283 ns (insertion 1.982 to 2.265 ns at slow) | own target check on routing_13 |
| Scan | 8 chains within 5% | 10,602 flops in 8 chains of 1,325 to 1,326, 2 lockup latches; shift simulation passes | own scan check in signoff_full_13's own checks |
| Hold cells per stage | release 1.2's count or below (1,306) | not met: clock tree 537, global route 554, ECO 262: 1,353 cells, 12,777 um2, 0.43 mW (routing_12: 560, 451, 152, 1,163 cells) | make hold-cells on routing_13 |
| TopMetal2 wide-line spacing | 5 um | passes on the grid, the final DEF and the filled GDS (closest line 5.000 um) | own spacing check in signoff_full_13's own checks |
| Signals on Metal1 to Metal5 | no signal or clock wire above Metal5 | 0 um on TopMetal1 and TopMetal2 (goals); 57,049 signal nets on Metal5 and below | signoff_full_13; own routed layer check |
| DRC, IHP main deck with density | no marker | no marker; 1,231 Pad.fR markers where a bond pad meets its I/O cell noted and not counted | signoff_full_13 |
| DRC, the kit's extra rules | no marker | no marker (`PASS drc 3 of 3 items passed`, 121.8 min beside the record run) | make drc-extra on routing_13 |
| Antenna, stricter deck (diodes only) | no marker | 0 markers (88.2 min on one core, beside the record run) | make antenna-strict on routing_13 |
| LVS | clean | passes, bond pads, decap and spare cells included (27 of 27) | signoff_full_13 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits, with the output pads' 10 pF under a written exception | 37 of 37 items | signoff_full_13 |
| Bench | every run passes | 12 runs, 17 of 17 items, with the five tests of release 1.6 (drain, offset_change, watchdog_marker, watchdog_late, watchdog_clear); also on both netlists from random starts and all ones | signoff_full_13 |
| Unit testbenches | every run passes | 7 of 7 runs (`make unit`, about 4 s) | make test in CI on commit c1539be |
| Coverage | 90% lines and branches | 99.2% lines, 97.2% branches | signoff_full_13 |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 control | signoff_full_13 |

## Power by load

Core power (pads apart) from sign-off's own power check on a copy of the
configuration for each load, typical corner, func mode (run record Clock
gating for the method; `make power-loads` on routing_8, routing_9,
routing_10, routing_12 and routing_13):

| Load | Window | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 (routing_12) | Release 1.6 (routing_13) |
|---|---|---|---|---|---|---|
| virus | run virus; 70,129 to 95,129 ns, on release 1.6's RTL 69,129 to 94,129 ns | 90.64 mW (147.11 mW with pads) | 63.33 mW (123.22 mW) | 62.51 mW (122.42 mW) | 62.35 mW (122.26 mW) | 62.93 mW (122.74 mW) |
| workload | run workload, 66,569 to 474,570 ns | 72.33 mW | 43.33 mW | 42.55 mW | 42.44 mW | 42.65 mW |
| idle | run spi, 11,000 to 318,000 ns | 56.33 mW | 17.40 mW | 17.29 mW | 17.28 mW | 17.33 mW |

Release 1.6 draws 0.578, 0.208 and 0.050 mW more than release 1.5 on the
three loads (62.931, 42.652 and 17.325 mW), and 0.42, 0.10 and 0.04 mW more
than release 1.4, so release 1.5's target of not above release 1.4 is no
longer met; release 1.6 sets no power target. On the virus load the SRAMs
draw 29.516 mW (29.2 mW in routing_12), the combinational logic 5.091 mW
(4.826 mW), the register clock pins 13.569 mW (13.48 mW) and the clock tree
8.689 mW (8.710 mW). The combinational rise has a cause in the flow: the
power recovery at global route, which in routing_12 sized 1,161 cells down,
was taken back whole in routing_13, because the worst path at global route
(0.862 ns, into u_frame_timer.boundary[39]) lay below the recovery's 1.0 ns
setup margin (run record routing_13). The SRAMs' rise goes with the
counter banks' access rates in the virus run, 0.736 to 0.763 per cycle
against 0.728 to 0.754 in release 1.5 (own checks of signoff_full_13 and
signoff_full_12); it was not split by bank or port. OpenSTA, which the power check uses, counts a held flop's
clock pin at about twice the Liberty's energy in every release alike.

## Cell count

The planned size of about 32,000 cells was an early estimate. Synthesis at
WINDOW_DEPTH 16, the depth within the allowed 16 to 32 nearest that estimate,
gave 56,552 cells at the RTL freeze, and every depth from 16 to 32 lies above
it (run record Window depth). With the clock gating of release 1.3 the gated
registers lost their enable multiplexers. Release 1.6's synthesis gives
43,680 cells (43,671 in sign-off's count), against 43,419 for releases
1.4 and 1.5, 43,376 for release 1.3 and 57,782 for release 1.2; pair_gen,
which now carries each arrival's offset, grew by 179 cells. This measured count is the design's size; the design is neither
padded nor cut to move it. The layout adds 672 spare cells with 240 tie
cells, 66,227 decap cells (routing_13; 56,340 in routing_12) and the fill
cells, none of which is counted here. By unit (run record Cell count, from
`make cell-count` on release 1.6's synthesized netlist):

| Unit | Cells | Share |
|---|---|---|
| u_counter_bank | 9,796 | 22.4% |
| u_window | 8,820 | 20.2% |
| u_estimator | 6,319 | 14.5% |
| u_pair_gen | 3,140 | 7.2% |
| u_lane_fifo | 2,848 | 6.5% |
| u_frame_timer | 1,924 | 4.4% |
| u_out_queue | 1,707 | 3.9% |
| u_sector_totals | 1,290 | 3.0% |
| u_out_tx | 1,270 | 2.9% |
| u_merge | 1,173 | 2.7% |
| u_spi_slave | 1,037 | 2.4% |
| u_regfile | 1,019 | 2.3% |
| u_bank | 939 | 2.1% |
| u_lane_rx | 922 | 2.1% |
| u_lane | 645 | 1.5% |
| (top level) | 409 | 0.9% |
| u_mbist | 280 | 0.6% |
| pads | 72 | 0.2% |
| u_reset_ctrl | 69 | 0.2% |
| u_pmon | 1 | 0.0% |
| Total | 43,680 | 100.0% |

## RTL

The RTL was frozen at commit 73c993a. Each change after the freeze has a
failing run or a target as its reason: the merge order and the late check
compare whole 40-bit timestamps (commit 5784ead, bench run `freeze`); the bus
outputs use the 16 mA pad cell (commit db17940, release 1.1's failing I/O
bounce estimate); release 1.3's clock gating (commit 57b3c05, the power target
of the release, review table G1), with scan_en as every gate's test enable;
out_clk on the 30 mA cell (commit 03ad11f, the bus at a receiver's levels,
review table M1); and one clock gate for the registers that share an enable,
the window's 31 gates on a qualified arrival and each counter bank's read
data on its stage2 gate (commit 63299a1, the hold cells of review table N2).
The clock gating, pad and gate-sharing changes left the function unchanged:
the bench, the mutants, coverage and equivalence on both netlists pass on
this RTL. Release 1.5 does not change the RTL. Release 1.6 mends five faults
that simulation at the ports found in release 1.5's RTL (commit 341f8ab,
review table W1 to W5): the watchdog counts a marker head without its
successor as no item, a late drop clears its count, and it allows 32 cycles
until a lane's first item after entering the merge; a prefetch read starts
when the entry that the merge takes in the same cycle frees room; and a
delayed record subtracts the offset of its own range test. Each has a bench
test that fails on release 1.5's RTL. The core is 5,096,441 um2 and the die
9,114,361 um2, sized for 53% from release 1.4's gated netlist; release 1.6's
netlist fills it to 53.22% at the floorplan.

## Closed and open

Closed: specification, interface reference and review table; model; RTL;
a twelve-run bench and three unit testbenches; constraints for func, mbist,
shift and capture; the flow from synthesis to GDS with saved databases, the
ECO stage and the grid ECO stage; bond pads, seal ring and fill; CI; the
project's own checks; the hot-spot log; the hand-off views and integration
notes; and every check of the sign-off command. Release 1.6's five mends of
the lane watchdog, the lane read rate and the delayed record's offset
(review table W1 to W5) are closed on layout run routing_13: each has a
bench test that fails on release 1.5's RTL and passes in signoff_full_13
and release_8, and the specification, interface reference and integration
notes describe the mended behaviour. The targets table has rows for the
merge's selection and head advance in one cycle and for merge output to
output-queue entry within six core cycles, both met.

Nothing stands in `signoff/pending`, and every check of the sign-off command
passes. Three targets of earlier releases are not met on routing_13, and
these and the other limits and weaknesses are written down:

- **Core power above release 1.4** (target of release 1.5): 62.93, 42.65 and
  17.33 mW on the virus, workload and idle loads, 0.42, 0.10 and 0.04 mW
  above release 1.4 and 0.58, 0.21 and 0.05 mW above release 1.5. The combinational part rose by 0.26 mW because power
  recovery at global route was taken back whole: the worst path there,
  +0.862 ns into u_frame_timer.boundary[39], lay below the recovery's
  1.0 ns setup margin, so no cell was sized down (run record routing_13).
  The SRAMs' part rose by 0.32 mW, with the counter banks' access rates of
  the virus run at 0.736 to 0.763 per cycle against 0.728 to 0.754 in
  release 1.5. The flow was not changed for release 1.6, whose work is the
  RTL's five mends.
- **Bus not centred at the receiver** (target of release 1.5): the receiver
  check's two margins are +0.376 ns setup at slow and +0.194 ns hold at fast
  with the push-out, 0.182 ns apart against the 0.1 ns aimed at. The flow
  centres the bus on its own extraction, which read setup +0.317 and hold
  +0.263 ns (0.054 ns apart) with a last move of +0.038 ns left undone, and
  which reads the bus's setup at slow about 0.06 to 0.08 ns lower and its
  hold at fast about 0.07 ns higher than sign-off on every bit; in
  routing_12 the two errors happened to cancel. The difference was measured
  but not traced to a net. Both margins hold, and hold at fast keeps
  0.194 ns.
- **Hold cells above release 1.2's count** (target of earlier releases): 1,353
  (537 at the clock tree, 554 at global route, 262 in the ECO) against 1,306;
  routing_12 had 1,163. `make hold-cause` charges 801 to copies between the
  registers of two clock gates with enables of their own (pipeline stages),
  where the clocks part above the gates and the 5% derates on the unshared
  levels cost about +0.084 ns at fast; by unit, the most hold cells lie
  within u_merge (232) and u_window (205); the rise against routing_12 was not compared unit by unit, since
  routing_12's reports were not kept.
- **Worst setup path**: +0.745 ns in func and mbist at slow, inside the
  frame timer (u_frame_timer.length_lsb[1] to boundary[39]); the flow's
  0.3 ns margin stays.
- **Decap**: routing_13 placed 66,227 decap cells against 56,340 in
  routing_12 with the same settings; why was not traced.
- **Output pads beyond their Liberty limit**: the 18 bus outputs drive the
  specification's 10 pF through cells whose Liberty max_capacitance is
  2.095 pF at slow for the 16 mA cell. Sign-off takes these pins under a
  written exception and times them with the cells' tables, which reach 15 and
  30 pF (specification, section I/O supplies and output switching, and
  integration notes, section Pads and bonding).
- **I/O bounce on an assumed package**: 3 nH per supply path, about 2 mm of
  bond wire and 1 nH of lead. On the whole pad ring of the final layout a quiet output rises 0.182 V at 3 nH at the fast corner (signoff_full_13's own checks), and the ring's rails tie the supply pads together, so the bus shares every IOVSS and IOVDD pad. The ring deck has resistance but no inductance in the rails: with an estimated 0.7 nH per mm the quiet output rose to 0.25 V on release 1.4's layout, and where the margin then ends was not run. The package must still bring IOVSS and VSS to the board separately, because a joined plane lifts the quiet output above 0.4 V at 1 nH shared (integration notes). The runs leave out mutual inductance, the substrate between IOVSS and VSS and the board, and their 50 ohm damping is an assumption.
- **Test-mode clock trees**: the tree builder balances the branches behind
  the test clock muxes only to about 0.15 ns after the tree, and routing
  moves them. Nothing is fixed, since they act only in the shift and capture
  modes, where sign-off passes.
- **Power figures**: OpenSTA's reading of the kit's flop clock pins counts
  their energy about twice; the idle interval holds no estimator pass; glitch
  power is not counted.
- **Window depth**: 16 entries miss up to 13.6% of delayed pairs with Poisson
  singles at the full rate and the widest windows (specification, section
  Window and coincidence tests); prompt pairs are not missed.
- **Widest window at the full rate**: pair_gen forms one record per cycle, so
  above a 20 ns coincidence width with every sector pair the merge stalls and
  the lanes overflow at 50 M singles/s (specification, section Records and
  delayed increments).
- **Metal fill**: extraction does not see it; its bound is timed apart
  (`make fill-timing`), and Metal2 keeps the kit's minimum spacing.
- **Current density**: the kit rates its limits at 105 C, and gives no
  derating to the 125 C of the slow corner.
- **Estimates**: the process monitor's power is only what its Liberty view
  states, the pads' own current is not in the drop analysis, the decap droop
  is a lumped bound, and the SRAMs' fast views are at -55 C against -40 C for
  the cells.
- **Bond pads**: the kit's I/O cells give less than the bond pad's 7 um of
  exit metal; sign-off notes these Pad.fR markers and does not count them.
- **Grid ECO**: it widens whole straps where a hot spot needs only a part of
  one, which costs routing tracks but no check.
- **Bench**: five mutants survive with written reasons (1, 19, 24, 96 and
  109): mutant 19 needs 2^32 delayed coincidences in one frame, about 18 hours
  of simulation, and the reasons for the other four are arguments from the
  specification, not proofs (verification document, Mutants and coverage).
  The counter bank's unit testbench uses bank 1 and so does not see mutant
  108 itself.
- **Equivalence in sign-off**: the equiv check compares the layout with the synthesized netlist with scan_en and test_mode at 0 only, and proves every compare point in signoff_full_13 (in signoff_full_9, 34 points behind clock gates rested on random simulation). The rtl check, which compares the RTL with the synthesized netlist, leaves 33 of 34,222 compare points (u_estimator.scaled[10] and 32 more) on 20,000 random cycles in signoff_full_13, as it left 33 of 33,790 in signoff_full_12; the project's own equivalence run in `make test` proves the stitched netlist equal to the RTL with scan_en at 0.
- **Flow signatures**: the clock tree and ECO stages' signatures in commit
  c7e5ffb leave out `flow/bus_window.tcl` and the pad tables in `views/`, so
  an incremental rebuild after a change of only those files would keep the
  old stages. Clean builds, such as routing_11's to routing_13's, are not
  affected; commit 7b88529 completes them.
- **Lane watchdog and late lanes**: a lane whose items stay older than the
  merge's last item holds the merge for as long as it sends them, since
  every late drop clears its watchdog; the other lanes then overflow after
  about 20 us, and software must take the lane out (specification, Lane
  capture and FIFO). From its entry into the merge a lane has 32 core cycles
  until its first item or late drop, which the skew budget takes as 320 ns.
- **Bench tests of release 1.6**: watchdog_clear sweeps the clears after a
  datapath reset only, not those after rst_n or a BIST run, which take the
  same release path, and reaches the old 20-cycle edge only with link_clk 1%
  slow, in a window about 0.19 beats wide; offset_change sees only three
  records of the old offset leave more than 1 us after the write; the
  stale-lane step of r7 assumes that a lane enters the merge within about
  100 ns of its LANE_ENABLE write (verification document, Known
  weaknesses).

The sign-off command is the project's sign-off, and only SIGNOFF PASS counts.

CI (`.ci/run`) passed on a clean clone with an empty HOME on commit c1539be
(13 min 1 s), which holds the RTL, bench, flow and checks of routing_13 and
differs from its build commit 2e630fc in documents only; the later commits
add the run's records, pictures and documents. It passed again on commit
1c184a5 (15 min 50 s), which adds the recorded figures, the pictures and the
pad table; the commits after it add the drop maps, the hot-spot log and
documents only.

## Documents

- Ascolite-CP specification (`doc/spec.rst`): formats, units and pipeline,
  clocks, resets, modes, memories, pads, floorplan, power, hot spots, current
  density and output switching, test and budgets, and the design's stated
  limits (window depth, widest window at the full rate).
- Ascolite-CP interface reference (`doc/interface.rst`): ports, registers and
  the outcome wherever requests meet.
- Ascolite-CP integration notes (`doc/integration.rst`): hand-off views, pad
  and bonding table with what the package and board must provide, power-up
  and reset, clocks and modes, scan, memory BIST.
- Design review (`doc/design_review.rst`): every finding with its test or run
  and result.
- Ascolite-CP verification (`doc/verification.rst`): bench runs, mutants,
  coverage, the project's own checks and the known weaknesses.
- Run records (`runs/`): one table of the layout runs, the hot-spot log, and a
  short record of each run that decided something.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `design.json` lists them |
| `model/` | bit-exact reference model, its tests and the window depth study |
| `tb/`, `tests/` | top-level testbench, case generator and generated cases, unit testbenches, bad inputs of the project's own checks, the mutant 108 probe |
| `constraints/` | SDC by mode (func, mbist, shift, capture), arranged by clock and interface |
| `flow/` | one Tcl script per layout stage, settings by stage, fill and hot-spot scripts |
| `mk/` | make targets for the checks and views added after the first pass |
| `scripts/` | the project's own checks |
| `views/` | LEF and Liberty of the process monitor black box; the output pads' crossings of the receiver levels and their push-out, from the pad decks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | everything that names a particular tool: make includes, synthesis script, tool versions and which tool runs each step (`tools/README.rst`) |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in
`$FLOW_HOME`, the tools listed in `tools/README.rst` (synthesis, place and
route, simulator, equivalence), OpenROAD, KLayout, Verilator, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off.

Make `build/` a link to a folder outside the checkout before the first run
(for example `ln -s /var/cache/ascolite/build build`), or let make create it.

| Command | What it does |
|---|---|
| `make test` | the test command, run by CI: model tests; sign-off of the sources (lock, design, bench, mutants, coverage); every bench run in the four-state simulator; the layout flow through scan stitching after global placement, with the constraint check of every mode, the floorplan and scan target check and its bad case, equivalence of the stitched netlist with the RTL and the early sign-off run; the unit testbenches; and the bad inputs of the project's own checks |
| `make sim` | the twelve bench runs in the four-state simulator |
| `make unit`, `make check-unit-bad` | the three unit testbenches (seven runs) in the four-state simulator; the merge and window testbench on a copy of the RTL with a planted fault |
| `make flow` | synthesis to detailed placement, with placed timing |
| `make gds` | the whole layout: clock trees, routing, ECO, fill cells, drop analysis, grid ECO, bond pads, seal ring, metal fill, GDS |
| `make signoff` | rebuilds from a clean checkout to GDS, with the four metal fill passes side by side, runs the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--release` for a release), and writes the minutes of each stage to `build/flow/reports/stage_times.txt` |
| `make timer-compare` | worst setup and hold path of every mode and corner in the project's own timer and in the sign-off run, with the flow's routed figures |
| `make hold-endpoints` | endpoints below the hold margin on a routed database, with the cells a later database adds |
| `make decap-estimate`, `make decap-capacitance` | charge per cycle and droop bound of the regions that the decap serves; the decap cells' capacitance from the kit's models |
| `make decap-trial` | decap placed after routing on a routed database, with the kit's DRC on clipped windows |
| `make handoff LAYOUT_RUN=NAME SIGNOFF_RUN=NAME` | draws the drop maps and writes the hot-spot log from the sign-off run in `build/signoff/full`, and gathers them with the hand-off views of the final layout into `build/handoff`, with the checksums in its manifest |
| `make handoff-docs` | copies the hand-off's drop maps and hot-spot log into `doc/` and `runs/` for committing, after checking them against the manifest |
| `make hotspot-log` | the hot-spot log and the drop maps before and after the grid ECO |
| `make check-em` | current density of the supply grid at 1.25 times virus power and of the signal nets, against the kit's limits |
| `make check-io-bounce-spice`, `make check-io-ring-bad` | transistor-level bounce of the bus into 10 pF on the whole pad ring of the final DEF, judged on a quiet output, with the inductance at which its margin ends; the ring deck's bad variants (`make check-io-bounce` gives the I/O current, the ring drop and the linear estimate) |
| `make bus-pad-crossings`, `make check-bus-receiver` | the output pads' crossings of VIL and VIH at each corner; the bus timed per data edge at those levels from the sign-off run |
| `make power-loads`, `make load-windows` | core power on the virus, workload and idle loads by sign-off's power check, by unit and kind; the probe that finds the windows |
| `make gating-estimate`, `make gating-slack` | enable duty of every clock gate and load share of every register in the bench runs, with the saving priced from a sign-off run; setup and hold at the gates' enables |
| `make hold-trees` | hold cells charged to the clock trees of the registers that launch and capture their paths |
| `make hold-cause` | every hold cell charged to the clock groups of the path it pads, with the skew, gate, subtree and derate terms, per kind, stage and unit (`HOLD_CAUSE_BASELINE` compares with an earlier run's reports) |
| `make bus-pad-pushout` | the output pads' delay with their supply pair's outputs switching alone and together, at every corner and receiver level, on the worst pair's deck, into `views/out_pad_pushout.tsv` |
| `make check-lane-input-margin` | the lane inputs at a driver's levels while the bus switches, on the bounce check's pad ring deck, with grounds apart and joined; the trip point at every corner |
| `tests/probes/mutant108/run.sh` | counter reads of bank 0 during traffic on the sources and on a copy with mutant 108; passes when only the copy fails |
| `make io-slack`, `make flow-vs-signoff` | slack of every lane input and bus output per mode and corner on sign-off's parasitics; the flow's routed slack against sign-off per mode |
| `make hold-cells` | hold cells that each layout stage added, with their area and virus-run power |
| `make pad-table LAYOUT_RUN=NAME` | the pad and bonding table of the integration notes from the final DEF |
| `make fill-timing` | every mode timed with the bound on fill capacitance |
| `make drc-extra`, `make antenna-strict` | the kit's extra DRC rules and the stricter antenna deck on the final GDS |
| `make cases` | writes the bench's case files again from the model |

A stage runs again when the content of its inputs changes.
