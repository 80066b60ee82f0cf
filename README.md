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

**Status: signed off, release 1.5.** Layout run routing_12 was built by
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit 3fb7ee8
with its own empty build folder, from synthesis to GDS. Its sign-off run
signoff_full_12 ended SIGNOFF PASS with 29 checks, and with the project's own
checks the command ended with exit status 0 (144.7 minutes). On the same
build, with the checkout moved to commit 83c4e74, which adds only the
recorded figures, release run release_7 (`SIGNOFF_FLAGS=--release`) rebuilt
nothing and ended SIGNOFF PASS with the release bars (30 checks, record 29 of
29), its own checks passing with exit status 0 (69.2 minutes). The kit's extra DRC rules, the stricter antenna
deck, the power loads and `make handoff` ran on the same build (run record
Release run of release 1.5). The handed-off GDS has SHA-256
419202c7515db120524ecbf7a7798a320333e3103c39b3c8bdccfa7a8c06c1d0 and the sign-off database
6604b223781dc352c7981726806099d66a8ae298314d8177ec1de6804999a0e5. The figures below come from signoff_full_12
unless a row names another run.

Release 1.5 takes the hand-off's last margins and the bench's holes, with
the findings P1 to P6 of the review table. The bus is centred in the
receiver's window by a scripted step of the flow, the bounce and lane-margin
checks share one deck of the I/O ring built from the layout, a new bench
test catches mutant 108 and the other survivors have written reasons, the
unit testbenches run in `make test`, and repair at global route mends the
slow edges on the long nets of paths near the worst one, after power is
recovered from the paths with slack to spare. The first build of release 1.5,
routing_11 (commit c7e5ffb, sign-off run signoff_full_11, release run
release_6), kept the slew margin on every net and missed the power target by
0.05 to 0.10 mW; routing_12 replaces it and meets the target (run record
routing_12). The RTL, the floorplan, the pads and every margin are release
1.4's. Release 1.4 (routing_10, signoff_full_10, release_5, commits a35ad11
and 16626e5), release 1.3 (routing_9, signoff_full_9, release_4, commits
b6abd94 and d5c1708), release 1.2 (routing_8, signoff_full_8, release_3,
commits 35e0518 and fcc690f), release 1.1 (routing_7, release_2, commit
3675d55) and release 1.0 (release_1, commit 759b765) stay buildable from
their commits.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 100 MHz in func and mbist, 25 MHz in shift and capture, at slow and fast | setup +0.615 ns, hold +0.133 ns, 72 of 72 slack items | signoff_full_12 |
| Clock gates' enables | met in every mode at both corners | setup +0.769 ns, hold +0.350 ns at the 131 gates | make gating-slack on routing_12 (signoff_full_12's reports) |
| Core power, virus run | not above release 1.4 (62.51 mW) | 62.35 mW (122.26 mW with the pads) | make power-loads on routing_12 |
| Core power, workload run (four lanes at line rate, two frames) | not above release 1.4 (42.55 mW) | 42.44 mW | make power-loads on routing_12 |
| Core power, idle interval (frames run, no single) | not above release 1.4 (17.29 mW) | 17.28 mW (17.275 mW) | make power-loads on routing_12 |
| Hold margin at the fast corner, fill bound included | 0.1 ns | +0.138 ns with the bound (+0.133 ns without); setup +0.450 ns with it | make fill-timing on routing_12 (signoff_full_12's reports) |
| Sustained singles rate, four lanes at line rate | at least 50 M/s | 50.0 M/s (bench_singles_msps) | signoff_full_12 |
| Starting utilization; die | square core at 53% +- 0.5%; die at most 9,394,225 um2 (goal) | 53.01% at the floorplan, core 2,258.4 x 2,256.66 um (5,096,441 um2); die 3,019 um, 9,114,361 um2; not pad-limited (release 1.4's outline) | targets check and sign-off on routing_12 |
| Static IR drop at 1.25 x virus power | 2% per rail | 0.516% (6.20 mV) VDD, 0.395% (4.74 mV) VSS | signoff_full_12 |
| Hot spots of the virus load, cleared and logged | every hot spot by the specification's rule | 15 hot spots (9 on VDD, 6 on VSS), all cleared (VDD 7.11 to 6.20 mV, VSS 5.46 to 4.74 mV), 33 straps widened | hot-spot log, routing_12 (release_7) |
| Current density at 1.25 x virus power | every grid segment, via and signal net within the kit's limits (105 C) | worst 0.298 of the limit on VDD, 0.397 on VSS; signal nets 80.2 uA at most (a clock net) against 0.36 mA | make check-em in signoff_full_12's own checks |
| I/O bounce, 18 outputs on one edge into 10 pF | a quiet output within 0.4 V at 3 nH per supply path (assumption), transistor level | 0.182 V on a quiet low output at the fast corner (0.132 V high), on the whole pad ring of the final DEF; within the margin to 6 nH, the end of the check's sweep, and to about 11 nH in an extended sweep of the same ring on release 1.4's layout; IOVSS rail 0.391 V (release 1.4's worst-pair deck: 0.383 V) | make check-io-bounce-spice in signoff_full_12's own checks |
| Output bus against out_clk | 4.0 ns output delay, 10 pF, at a receiver's VIL and VIH with the push-out of simultaneous switching, centred | with the push-out: setup +0.328 ns at slow, hold +0.239 ns at fast (0.089 ns apart; release 1.4: +0.704 and +0.086 ns); without it +0.386 and +0.326 ns (the same check without the push-out table, on signoff_full_12's reports) | make check-bus-receiver in signoff_full_12's own checks |
| Lane inputs while the bus switches | at least 0.1 V to the trip point, grounds apart and with 1 nH shared | low 0.153 V apart, 0.137 V with 1 nH shared (slow); high 1.56 V or more in the judged cases; no glitch; on the ring deck, whose quiet output reads 0.182 V apart and 0.403 V with 1 nH shared (fast) | make check-lane-input-margin in signoff_full_12's own checks |
| Lane inputs against link_clk | 4.5 ns and 1.0 ns input delay | worst setup +3.128 ns at slow (lane0_data[0]), worst hold +0.843 ns at fast (lane1_frame) | make io-slack on routing_12 (signoff_full_12's reports) |
| Lane capture clock insertion | at most 0.6 ns, slow | 0.579 ns | own target check on routing_12 |
| Core clock skew | at most 0.3 ns | 0.262 ns (insertion 2.132 to 2.394 ns at slow) | own target check on routing_12 |
| Scan | 8 chains within 5% | 1,307 to 1,308 flops in 8 chains, 2 lockup latches; shift simulation passes | own scan check in signoff_full_12's own checks |
| Hold cells per stage | release 1.2's count or below (1,306) | clock tree 560, global route 451, ECO 152: 1,163 cells, 11,647 um2, 0.39 mW (routing_11: 560, 460, 147, 1,167 cells) | make hold-cells on routing_12 |
| TopMetal2 wide-line spacing | 5 um | passes on the grid, the final DEF and the filled GDS | own spacing check in signoff_full_12's own checks |
| Signals on Metal1 to Metal5 | no signal or clock wire above Metal5 | 0 um on TopMetal1 and TopMetal2 (goals); 56,884 signal nets on Metal5 and below | signoff_full_12; own routed layer check |
| DRC, IHP main deck with density | no marker | no marker; 1,231 Pad.fR markers where a bond pad meets its I/O cell noted and not counted | signoff_full_12 |
| DRC, the kit's extra rules | no marker | no marker (`PASS drc 3 of 3 items passed`, 83.1 min beside the record run) | make drc-extra on routing_12 |
| Antenna, stricter deck (diodes only) | no marker | 0 markers (69.4 min on one core, beside the record run) | make antenna-strict on routing_12 |
| LVS | clean | passes, bond pads, decap and spare cells included (27 of 27) | signoff_full_12 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits, with the output pads' 10 pF under a written exception | 37 of 37 items | signoff_full_12 |
| Bench | every run passes | 12 runs, 17 of 17 items, the counters run with the new counter_reads test; also on both netlists from random starts and all ones | signoff_full_12 |
| Unit testbenches | every run passes | 7 of 7 runs (`make unit`, about 4 s) | make test in CI on commits 3fb7ee8 and ef7e3ee |
| Coverage | 90% lines and branches | 99.1% lines, 97.2% branches | signoff_full_12 |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 control (release 1.4: 27 and 17) | signoff_full_12 |

## Power by load

Core power (pads apart) from sign-off's own power check on a copy of the
configuration for each load, typical corner, func mode (run record Clock
gating for the method; `make power-loads` on routing_8, routing_9,
routing_10, routing_11 and routing_12):

| Load | Window | Release 1.2 | Release 1.3 | Release 1.4 | routing_11 (first build of 1.5) | Release 1.5 (routing_12) |
|---|---|---|---|---|---|---|
| virus | run virus, 70,129 to 95,129 ns | 90.64 mW (147.11 mW with pads) | 63.33 mW (123.22 mW) | 62.51 mW (122.42 mW) | 62.61 mW (122.46 mW) | 62.35 mW (122.26 mW) |
| workload | run workload, 66,569 to 474,570 ns | 72.33 mW | 43.33 mW | 42.55 mW | 42.62 mW | 42.44 mW |
| idle | run spi, 11,000 to 318,000 ns | 56.33 mW | 17.40 mW | 17.29 mW | 17.34 mW | 17.28 mW |

Release 1.5 is below release 1.4 on all three loads, by 0.157, 0.106 and 0.015 mW (62.353, 42.444 and 17.275 mW), which meets the release's target of not above it; the idle load's margin is small. The first build, routing_11, was 0.05 to 0.10 mW above, from the slew margin kept on every net at global route; in routing_12 the margin is kept on the nets of paths near the worst one, and power is recovered first from paths with slack to spare, which took the combinational power on the virus load from 5.06 to 4.83 mW (run record routing_12). The clock tree took 8.71 mW on the virus load and the register clock pins 13.48 mW. OpenSTA, which the power check uses, counts a held flop's clock
pin at about twice the Liberty's energy in every release alike.

## Cell count

The planned size of about 32,000 cells was an early estimate. Synthesis at
WINDOW_DEPTH 16, the depth within the allowed 16 to 32 nearest that estimate,
gave 56,552 cells at the RTL freeze, and every depth from 16 to 32 lies above
it (run record Window depth). With the clock gating of release 1.3 the gated
registers lost their enable multiplexers. Release 1.4's synthesis, with one
gate where registers share an enable, gives 43,419 cells (43,410 in
sign-off's count, nine fewer, which matches the eight SRAMs and the process
monitor), against 43,376 for release 1.3 and 57,782 for release 1.2. Release
1.5's RTL and synthesis are release 1.4's. This measured count is the design's size; the
design is neither padded nor cut to move it. The layout adds 672 spare cells
with 240 tie cells, 56,340 decap cells (routing_12) and the fill cells, none
of which is counted here. By unit (run record Cell count, from `make
cell-count` on routing_10):

| Unit | Cells | Share |
|---|---|---|
| u_counter_bank | 9,758 | 22.5% |
| u_window | 8,765 | 20.2% |
| u_estimator | 6,321 | 14.6% |
| u_pair_gen | 2,961 | 6.8% |
| u_lane_fifo | 2,852 | 6.6% |
| u_frame_timer | 1,932 | 4.4% |
| u_out_queue | 1,716 | 4.0% |
| u_sector_totals | 1,285 | 3.0% |
| u_out_tx | 1,246 | 2.9% |
| u_merge | 1,155 | 2.7% |
| u_spi_slave | 1,053 | 2.4% |
| u_regfile | 1,009 | 2.3% |
| u_bank | 942 | 2.2% |
| u_lane_rx | 930 | 2.1% |
| u_lane | 646 | 1.5% |
| (top level) | 428 | 1.0% |
| u_mbist | 277 | 0.6% |
| pads | 73 | 0.2% |
| u_reset_ctrl | 69 | 0.2% |
| u_pmon | 1 | 0.0% |
| Total | 43,419 | 100.0% |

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
notes; and every check of the sign-off command. Release 1.3's power recovery
and release 1.4's area recovery stand. Release 1.5's bus centred in the
receiver's window (review table P1), the ring deck shared by the bounce and
lane-margin checks (P2), the bench's survivors (P3), the unit testbenches
(P4), the worst setup path's cause with a partial fix (P5) and the
documents read as a hand-off (P6) are closed on layout run routing_12, and
so is the release's power target (core power not above release 1.4's on the
three loads).

Nothing stands in `signoff/pending`, and every check of the sign-off command passes. Every target of the release is met on routing_12. These limits and weaknesses are known and written down:

- **Power margin on the idle load**: release 1.5's idle core power is
  17.275 mW against release 1.4's 17.29 mW, 0.015 mW below it; the grid ECO
  and the fill added 0.022 mW on routing_11 between the layout before the
  grid ECO and the final one (run record routing_12).
- **Bus centring against sign-off**: the flow centres the bus on its own
  extraction, which reads the bus's setup at slow about 0.08 ns lower and
  its hold at fast about 0.07 ns higher than sign-off on every bit. On
  routing_12 the receiver check's two margins lie 0.089 ns apart, within the
  0.1 ns aimed at, but partly by chance: the flow's fourth and last round
  left a move of -0.042 ns undone (run record routing_12); routing_11 had
  0.137 ns. The difference was measured but not traced to a net.
- **Worst setup path**: power recovery at global route leaves every path at
  1.0 ns or more in the flow, and the slew margin's repair that follows puts
  two size-1 fanout buffers on pair_gen's queue path and takes it to 0.53 ns
  there (a probe of the stage, run record routing_12); sign-off reads
  +0.615 ns, from u_pair_gen.queue_head[1] to pair_record[37], against
  +0.823 ns in routing_11. The counter bank path of review row P5 is at
  +0.698 ns; sizing by load on its long nets was not tried, and its drivers'
  sizes were not read again on routing_12. The flow's 0.3 ns margin stays.
- **Output pads beyond their Liberty limit**: the 18 bus outputs drive the
  specification's 10 pF through cells whose Liberty max_capacitance is
  2.095 pF at slow for the 16 mA cell. Sign-off takes these pins under a
  written exception and times them with the cells' tables, which reach 15 and
  30 pF (specification, section I/O supplies and output switching, and
  integration notes, section Pads and bonding).
- **I/O bounce on an assumed package**: 3 nH per supply path, about 2 mm of
  bond wire and 1 nH of lead. On the whole pad ring of the final layout a quiet output rises 0.182 V at 3 nH at the fast corner (signoff_full_12's own checks), and the ring's rails tie the supply pads together, so the bus shares every IOVSS and IOVDD pad. The ring deck has resistance but no inductance in the rails: with an estimated 0.7 nH per mm the quiet output rose to 0.25 V on release 1.4's layout, and where the margin then ends was not run. The package must still bring IOVSS and VSS to the board separately, because a joined plane lifts the quiet output above 0.4 V at 1 nH shared (integration notes). The runs leave out mutual inductance, the substrate between IOVSS and VSS and the board, and their 50 ohm damping is an assumption.
- **Hold cells**: 1,163 in routing_12 (1,167 in routing_11), below release 1.2's 1,306, but 607 of those that `make hold-cause` charges remain on copies between the registers of two clock gates with enables of their own (pipeline stages), where the clocks part above the gates and the 5% derates on the unshared levels cost +0.079 ns.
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
- **Equivalence in sign-off**: the equiv check compares the layout with the synthesized netlist with scan_en and test_mode at 0 only, and proves every compare point in signoff_full_12 (in signoff_full_9, 34 points behind clock gates rested on random simulation). The rtl check, which compares the RTL with the synthesized netlist, leaves 33 of 33,790 compare points (u_estimator.scaled[10] and 32 more) on 20,000 random cycles in signoff_full_12, as it did in signoff_full_11; the project's own equivalence run in `make test` proves the stitched netlist equal to the RTL with scan_en at 0.
- **Flow signatures**: the clock tree and ECO stages' signatures in commit
  c7e5ffb leave out `flow/bus_window.tcl` and the pad tables in `views/`, so
  an incremental rebuild after a change of only those files would keep the
  old stages. Clean builds, such as routing_11's and routing_12's, are not
  affected; commit 7b88529 completes them.

The sign-off command is the project's sign-off, and only SIGNOFF PASS counts.

CI (`.ci/run`) passed on clean clones with an empty HOME on commit 3fb7ee8
(12 min 5 s), the flow of routing_12, which holds every change of release
1.5 to the flow, the bench and the unit testbenches, and on commit ef7e3ee
(8 min 41 s), which adds the release's records; the later commits change
the README only. The first
build's commits passed it too: c7e5ffb (9 min 47 s), bd22560 (10 min 46 s)
and 1739322 (12 min 6 s).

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
