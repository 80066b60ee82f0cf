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

**Status: signed off, release 1.3.** Layout run routing_9 was built by
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit b6abd94
with its own empty build folder, from synthesis to GDS. Its sign-off run
signoff_full_9 ended SIGNOFF PASS with 29 checks, and with the project's own
checks the command ended with exit status 0 (117.8 minutes). On the same build, with the checkout moved to commit d5c1708, which adds only
the recorded figures and a report that no stage reads, release run release_4
(`SIGNOFF_FLAGS=--release`) rebuilt nothing and ended SIGNOFF PASS with the
release bars (30 checks, record 29 of 29), its own checks passing with exit
status 0 (66.0 minutes). The kit's extra DRC rules, the stricter antenna
deck, the power loads and `make handoff` ran on the same build (run record
Release run of release 1.3). The handed-off GDS has SHA-256
592a453a9baf3bca3d3c18cf317d6ca0d319a6f0818d6e5de0f0bdb9798650d9 and the
sign-off database
fab3865f9d5c2d1b92cbfa806e63fa5c58d8ca87f828900f11cbe4b4c6c54576.
The figures below come from signoff_full_9 unless a row names another run.

Release 1.3 clocks every register group that keeps its value on most cycles
through a clock gate (165 gates), which takes the core's power down by 40.1%
on the workload and by 69.1% on an idle interval. It also answers the
findings M1 to M3 of the review table: the output bus is timed and met at a
receiver's VIL and VIH, the I/O bounce rests on a transistor-level run, and
the offsets of the test-mode clock trees are traced. Release 1.2 (routing_8,
signoff_full_8, release_3, commits 35e0518 and fcc690f), release 1.1
(routing_7, release_2, commit 3675d55) and release 1.0 (release_1, commit
759b765) stay buildable from their commits.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 100 MHz, every mode (func, mbist, shift, capture) at slow and fast | setup +0.947 ns, hold +0.129 ns, 72 of 72 slack items | signoff_full_9 |
| Clock gates' enables | met in every mode at both corners | setup +1.304 ns, hold +0.301 ns at the 165 gates | make gating-slack on signoff_full_9 |
| Core power, workload run (four lanes at line rate, two frames) | at least 15% below release 1.2 | 43.33 mW against 72.33 mW: -40.1% | make power-loads on routing_9 and routing_8 |
| Core power, idle interval (frames run, no single) | at least 40% below release 1.2 | 17.40 mW against 56.33 mW: -69.1% | make power-loads on routing_9 and routing_8 |
| Power of the virus run | not above release 1.2 (147.1 mW, core 90.6 mW) | 123.2 mW, core 63.3 mW, 59.9 mW in the pads | signoff_full_9 |
| Hold margin at the fast corner, fill bound included | 0.1 ns | +0.127 ns with the bound (+0.129 ns without); setup +0.630 ns with it | make fill-timing on signoff_full_9 |
| Sustained singles rate, four lanes at line rate | at least 50 M/s | 50.0 M/s (bench_singles_msps) | signoff_full_9 |
| Die of the RTL freeze; starting utilization | 9,394,225 um2; core of the freeze, at most 53.5% | die 9,394,225 um2 (goal), core 5,303,854 um2, 50.96% at the floorplan (53.20% at the freeze) | signoff_full_9; targets check |
| Static IR drop at 1.25 x virus power | 2% per rail | 0.578% (6.93 mV) VDD, 0.369% (4.43 mV) VSS | signoff_full_9 |
| Hot spots of the virus load, cleared and logged | every hot spot by the specification's rule | 17 hot spots (6 on VDD, 11 on VSS), all cleared (VDD 7.71 to 6.93 mV, VSS 5.32 to 4.43 mV), 37 straps widened | hot-spot log, routing_9 |
| Current density at 1.25 x virus power | every grid segment, via and signal net within the kit's limits (105 C) | worst 0.318 of the limit on VDD, 0.284 on VSS; signal nets 56.8 uA at most against 0.36 mA (clock) | make check-em in the record run |
| I/O bounce, 18 outputs on one edge into 10 pF | a quiet output within 0.4 V at 3 nH per supply path (assumption), transistor level | 0.383 V at the fast corner, within the margin up to 3.24 nH; the die's IOVSS rail 0.758 V | make check-io-bounce-spice in the record run |
| Output bus against out_clk | 4.0 ns output delay, 10 pF, at 50% and at a receiver's VIL and VIH | at VIL/VIH: setup +0.246 ns at slow (out_data[8]), hold +0.249 ns at fast (out_valid); at 50%: +1.474 and +0.439 ns | make check-bus-receiver in the record run |
| Lane inputs against link_clk | 4.5 ns and 1.0 ns input delay | worst setup +3.738 ns at slow (lane0_data[2]), worst hold +0.846 ns at fast (lane1_frame) | make io-slack on signoff_full_9 |
| Lane capture clock insertion | at most 0.6 ns, slow | 0.574 ns | own target check on routing_9 |
| Core clock skew | at most 0.3 ns | 0.268 ns (insertion 1.976 to 2.243 ns at slow) | own target check on routing_9 |
| Test-mode clock trees | traced | link registers +0.002 ns, SPI registers -0.147 ns from the core registers' mean at slow; 296 hold cells from core to link registers (281 in routing_8) | clock report and make hold-trees on routing_9 |
| Scan-enable tree | sized, timed where it switches | 10,623 pins (165 of them gates) in 1.25 to 1.99 ns, edges 0.42 ns at slow | clock report of routing_9 |
| Scan | 8 chains within 5% | 1,307 to 1,308 flops, 2 lockup latches; shift simulation passes | own scan check in the record run |
| Hold cells per stage | only what the layout needs | clock tree 1,021, global route 935, ECO 305: 2,261 cells, 21,375 um2, 0.51 mW (routing_8: 764, 421, 121; 14,096 um2, 0.52 mW) | make hold-cells on routing_9 and signoff_full_9 |
| Decap | where the current is drawn | 70,938 cells, 872,997 um2 | routing_9 |
| TopMetal2 wide-line spacing | 5 um | passes on the grid, the final DEF and the filled GDS | own spacing check in the record run |
| Signals on Metal1 to Metal5 | no signal or clock wire above Metal5 | 0 um on TopMetal1 and TopMetal2 (goals); 57,910 signal nets on Metal5 and below | signoff_full_9; own routed layer check |
| DRC, IHP main deck with density | no marker | no marker; Pad.fR markers where a bond pad meets its I/O cell noted and not counted | signoff_full_9 |
| DRC, the kit's extra rules | no marker | no marker (`PASS drc 3 of 3 items passed`, 92.0 min) | make drc-extra on routing_9 |
| Antenna, stricter deck (diodes only) | no marker | 0 markers (76.1 min on one core) | make antenna-strict on routing_9 |
| LVS | clean | passes, bond pads, decap and spare cells included | signoff_full_9 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits, with the output pads' 10 pF under a written exception | 37 of 37 items | signoff_full_9 |
| Bench | every run passes; the bench is locked | 12 runs, 17 of 17 items; also on both netlists from random starts and all ones; `signoff lock` passes | signoff_full_9 |
| Coverage | 90% lines and branches | 99.1% lines, 97.2% branches | signoff_full_9 |
| Mutants | 85% of 30, 70% of 20 control | 90%, 85% | signoff_full_9 |

## Power by load

Core power (pads apart) from sign-off's own power check on a copy of the
configuration for each load, typical corner, func mode (run record Clock
gating; `make power-loads` on routing_8 and on routing_9):

| Load | Window | Release 1.2 | Release 1.3 | Change |
|---|---|---|---|---|
| virus | run virus, 70,129 to 95,129 ns | 90.64 mW (147.11 mW with pads) | 63.33 mW (123.22 mW) | -30.1% |
| workload | run workload, 66,569 to 474,570 ns | 72.33 mW | 43.33 mW | -40.1% |
| idle | run spi, 11,000 to 318,000 ns | 56.33 mW | 17.40 mW | -69.1% |

The estimate made from the bench runs before the layout predicted 61.5, 41.9
and 20.2 mW. The register clock pins fell from 36.0 to 13.5 mW on the virus
load and from 36.8 to 5.7 mW on the idle interval. OpenSTA, which the power
check uses, counts a held flop's clock pin at about twice the Liberty's energy
in both releases alike.

## Cell count

The planned size of about 32,000 cells was an early estimate. Synthesis at
WINDOW_DEPTH 16, the depth within the allowed 16 to 32 nearest that estimate,
gave 56,552 cells at the RTL freeze, and every depth from 16 to 32 lies above
it (`runs/window_depth.rst`). With the clock gating of release 1.3 the gated
registers lost their enable multiplexers, and synthesis gives 43,376 cells
(43,367 in sign-off's count, which leaves out the pads), against 57,782 for
release 1.2. This measured count is the design's size; the design is neither
padded nor cut to move it. The layout adds 672 spare cells with 240 tie cells,
70,938 decap cells (routing_9) and the fill cells, none of which is counted
here. By unit (`runs/cell_count.rst`, from `make cell-count`):

| Unit | Cells | Share |
|---|---|---|
| u_counter_bank | 9,779 | 22.5% |
| u_window | 8,753 | 20.2% |
| u_estimator | 6,344 | 14.6% |
| u_pair_gen | 2,944 | 6.8% |
| u_lane_fifo | 2,830 | 6.5% |
| u_frame_timer | 1,957 | 4.5% |
| u_out_queue | 1,703 | 3.9% |
| u_sector_totals | 1,295 | 3.0% |
| u_out_tx | 1,264 | 2.9% |
| u_merge | 1,151 | 2.7% |
| u_regfile | 1,047 | 2.4% |
| u_spi_slave | 1,006 | 2.3% |
| u_lane_rx | 922 | 2.1% |
| u_bank | 920 | 2.1% |
| u_lane | 624 | 1.4% |
| (top level) | 421 | 1.0% |
| u_mbist | 274 | 0.6% |
| pads | 72 | 0.2% |
| u_reset_ctrl | 69 | 0.2% |
| u_pmon | 1 | 0.0% |
| Total | 43,376 | 100.0% |

## RTL

The RTL was frozen at commit 73c993a. Each change after the freeze has a
failing run or a target as its reason: the merge order and the late check
compare whole 40-bit timestamps (commit 5784ead, bench run `freeze`); the bus
outputs use the 16 mA pad cell (commit db17940, release 1.1's failing I/O
bounce estimate); release 1.3's clock gating (commit 57b3c05, the power target
of the release, review table G1), with scan_en as every gate's test enable;
and out_clk on the 30 mA cell (commit 03ad11f, the bus at a receiver's levels,
review table M1). The design's function did not change: the locked bench, the
mutants, coverage and equivalence on both netlists pass on the gated RTL. The
core is 5,303,854 um2 and the die 9,394,225 um2, the outline of the freeze.

## Closed and open

Closed: specification, interface reference and review table; model; RTL;
a twelve-run bench, locked since release 1.3; constraints for func, mbist,
shift and capture; the flow from synthesis to GDS with saved databases, the
ECO stage and the grid ECO stage; bond pads, seal ring and fill; CI; the
project's own checks; the hot-spot log; the hand-off views and integration
notes; and every check of the sign-off command. Release 1.3's power recovery
(clock gating, three loads measured before and after, estimate before the
layout) and the findings M1 to M3 are closed on layout run routing_9.

Nothing stands in `signoff/pending`. These limits and weaknesses are known
and written down:

- **Output pads beyond their Liberty limit**: the 18 bus outputs drive the
  specification's 10 pF through cells whose Liberty max_capacitance is
  2.095 pF at slow for the 16 mA cell. Sign-off takes these pins under a
  written exception and times them with the cells' tables, which reach 15 and
  30 pF (specification and integration notes).
- **I/O bounce on an assumed package**: 3 nH per supply path, about 2 mm of
  bond wire and 1 nH of lead. At 3 nH a quiet output stays within 0.4 V
  (0.383 V), but the die's IOVSS rail bounces 0.758 V and IOVDD 0.489 V, which
  no pad order within the 96 pads brings to 0.4 V; the package must keep the
  east row's supply paths short (integration notes). The transistor-level run
  leaves out mutual inductance, the ring's own inductance and the board, and
  its 50 ohm damping is an assumption.
- **Bus at the receiver's levels**: +0.246 ns of setup at slow and +0.249 ns of
  hold at fast are small margins. The per-bit delay corrections come from a
  trial layout's routed slack, and simultaneous-switching push-out (about
  0.14 ns at fast) is not in the figures.
- **Hold cells nearly doubled** (2,261 against 1,306): copies from one gated
  branch to another, such as each window entry slot into the next, cross
  between gate subtrees. Their power stayed at 0.5 mW; one gate for a whole
  shift register was not tried.
- **Test-mode clock trees**: the tree builder balances the branches behind
  the test clock muxes only to about 0.15 ns, and routing moves them further
  (+0.002 and -0.147 ns at slow). Nothing is fixed, since they act only in the
  capture mode, where sign-off passes.
- **Power figures**: OpenSTA's reading of the kit's flop clock pins counts
  their energy about twice; the idle interval holds no estimator pass; glitch
  power is not counted.
- **Window depth**: 16 entries miss up to 13.6% of delayed pairs with Poisson
  singles at the full rate and the widest windows (specification, window
  section); prompt pairs are not missed.
- **Widest window at the full rate**: pair_gen forms one record per cycle, so
  above a 20 ns coincidence width with every sector pair the merge stalls and
  the lanes overflow at 50 M singles/s (specification).
- **Metal fill**: extraction does not see it; its bound is timed apart
  (`make fill-timing`), and Metal2 keeps the kit's minimum spacing.
- **Current density**: the kit rates its limits at 105 C, and gives no
  derating to the 125 C of the slow corner; the worst ratio is 0.318.
- **Estimates**: the process monitor's power is only what its Liberty view
  states, the pads' own current is not in the drop analysis, the decap droop
  is a lumped bound, and the SRAMs' fast views are at -55 C against -40 C for
  the cells.
- **Bond pads**: the kit's I/O cells give less than the bond pad's 7 um of
  exit metal; sign-off notes these Pad.fR markers and does not count them.
- **Grid ECO**: it still widens whole straps.
- **Bench**: six mutants survive in signoff_full_9 (1, 19, 24, 96, 108 and
  109), one of them (108) not analysed; the bench is locked in this release,
  so none got a new test. The verification document lists them and the other
  weaknesses.
- **Equivalence in sign-off**: 34 of 33,790 compare points, behind clock
  gates, rest on 20,000 random cycles rather than a proof (a note of the
  check, which passes); the project's own equivalence proof of the stitched
  netlist is complete.

The sign-off command is the project's sign-off, and only SIGNOFF PASS counts.

CI (`.ci/run`) passed on a clean clone with an empty HOME on commit f9844b6
(6 min 58 s) and on commit ee1c97d (7 min 36 s), which holds every change of
release 1.3 but the README, the integration notes, the release record and the
pictures and maps that follow it; those commits change documents only. A CI run
of commit dc4be90 had failed in the project's equivalence proof of the
stitched netlist, whose copy tied the clock gates' test enable low; commit
f9844b6 fixed the copy.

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
| `tb/`, `tests/` | top-level testbench, case generator and generated cases, bad inputs of the own checks |
| `constraints/` | SDC by mode (func, mbist, shift, capture), arranged by clock and interface |
| `flow/` | one Tcl script per layout stage, settings by stage, fill and hot-spot scripts |
| `mk/` | make targets for the checks and views added after the first pass |
| `scripts/` | the project's own checks |
| `views/` | LEF and Liberty of the process monitor black box |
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
| `make test` | the test command, run by CI: model tests; sign-off of the sources (lock, design, bench, mutants, coverage); every bench run in the four-state simulator; the layout flow through scan stitching after global placement, with the constraint check of every mode, the floorplan and scan target check and its bad case, equivalence of the stitched netlist with the RTL and the early sign-off run; and the bad inputs of the own checks |
| `make sim` | the twelve bench runs in the four-state simulator |
| `make flow` | synthesis to detailed placement, with placed timing |
| `make gds` | the whole layout: clock trees, routing, ECO, fill cells, drop analysis, grid ECO, bond pads, seal ring, metal fill, GDS |
| `make signoff` | rebuilds from a clean checkout to GDS, with the four metal fill passes side by side, runs the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--release` for a release), and writes the minutes of each stage to `build/flow/reports/stage_times.txt` |
| `make timer-compare` | worst setup and hold path of every mode and corner in the own timer and in the sign-off run, with the flow's routed figures |
| `make hold-endpoints` | endpoints below the hold margin on a routed database, with the cells a later database adds |
| `make decap-estimate`, `make decap-capacitance` | charge per cycle and droop bound of the regions that the decap serves; the decap cells' capacitance from the kit's models |
| `make decap-trial` | decap placed after routing on a routed database, with the kit's DRC on clipped windows |
| `make handoff LAYOUT_RUN=NAME SIGNOFF_RUN=NAME` | draws the drop maps and writes the hot-spot log from the sign-off run in `build/signoff/full`, and gathers them with the hand-off views of the final layout into `build/handoff`, with the checksums in its manifest |
| `make handoff-docs` | copies the hand-off's drop maps and hot-spot log into `doc/` and `runs/` for committing, after checking them against the manifest |
| `make hotspot-log` | the hot-spot log and the drop maps before and after the grid ECO |
| `make check-em` | current density of the supply grid at 1.25 times virus power and of the signal nets, against the kit's limits |
| `make check-io-bounce-spice` | transistor-level bounce of the worst supply pair's outputs into 10 pF, judged on a quiet output (`make check-io-bounce` gives the I/O current, the ring drop and the linear estimate) |
| `make bus-pad-crossings`, `make check-bus-receiver` | the output pads' crossings of VIL and VIH at each corner; the bus timed per data edge at those levels from the sign-off run |
| `make power-loads`, `make load-windows` | core power on the virus, workload and idle loads by sign-off's power check, by unit and kind; the probe that finds the windows |
| `make gating-estimate`, `make gating-slack` | enable duty of every clock gate and load share of every register in the bench runs, with the saving priced from a sign-off run; setup and hold at the gates' enables |
| `make hold-trees` | hold cells charged to the clock trees of the registers that launch and capture their paths |
| `make io-slack`, `make flow-vs-signoff` | slack of every lane input and bus output per mode and corner on sign-off's parasitics; the flow's routed slack against sign-off per mode |
| `make hold-cells` | hold cells that each layout stage added, with their area and virus-run power |
| `make pad-table LAYOUT_RUN=NAME` | the pad and bonding table of the integration notes from the final DEF |
| `make fill-timing` | every mode timed with the bound on fill capacitance |
| `make drc-extra`, `make antenna-strict` | the kit's extra DRC rules and the stricter antenna deck on the final GDS |
| `make cases` | writes the bench's case files again from the model |

A stage runs again when the content of its inputs changes.
