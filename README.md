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

**Status: signed off, release 1.4.** Layout run routing_10 was built by
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit a35ad11
with its own empty build folder, from synthesis to GDS. Its sign-off run
signoff_full_10 ended SIGNOFF PASS with 29 checks, and with the project's own
checks the command ended with exit status 0 (136.1 minutes, with the decks
running beside it). On the same build, with the checkout moved to commit
16626e5, which adds the recorded figures, the bus's push-out and the lane
input check and changes no stage input, release run release_5
(`SIGNOFF_FLAGS=--release`) rebuilt nothing and ended SIGNOFF PASS with the release bars (30 checks, record 29 of 29), its own checks passing with exit status 0 (74.6 minutes). The kit's
extra DRC rules, the stricter antenna deck, the power loads and `make
handoff` ran on the same build (run record Release run of release 1.4). The
handed-off GDS has SHA-256
c4aebdc33ad55a205d97d22f25daa74269d2ae5f0f2c79e4326a2d0298773dd1 and the
sign-off database
108177152b13ee2cda9a01a17d56e7381fd27307b8f7f55a5db2a22df4d4d6be. The figures
below come from signoff_full_10 and the record run unless a row names
another run.

Release 1.4 is the block's area recovery. The core is sized again for the
specification's 53% starting utilization from the gated netlist, which makes
the die 3,019 um on a side, 3.0% smaller than release 1.3's, and answers the
findings N1 to N5 of the review table: the hold cells fall back below
release 1.2's count at their cause in the clock tree, the bus's delay chains
are set from the routed layout and timed with the push-out of simultaneous
switching, mutant 108 is analysed by a probe, and the lane inputs are
simulated while the bus switches. Release 1.3 (routing_9, signoff_full_9,
release_4, commits b6abd94 and d5c1708), release 1.2 (routing_8,
signoff_full_8, release_3, commits 35e0518 and fcc690f), release 1.1
(routing_7, release_2, commit 3675d55) and release 1.0 (release_1, commit
759b765) stay buildable from their commits.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 100 MHz, every mode (func, mbist, shift, capture) at slow and fast | setup +0.521 ns, hold +0.133 ns, 72 of 72 slack items | signoff_full_10 |
| Clock gates' enables | met in every mode at both corners | setup +1.524 ns, hold +0.349 ns at the 131 gates | make gating-slack on signoff_full_10 |
| Core power, workload run (four lanes at line rate, two frames) | not above release 1.3 (43.33 mW) | 42.55 mW against 43.33 mW (release 1.3) and 72.33 mW (release 1.2) | make power-loads on routing_10 |
| Core power, idle interval (frames run, no single) | not above release 1.3 (17.40 mW) | 17.29 mW against 17.40 mW (release 1.3) and 56.33 mW (release 1.2) | make power-loads on routing_10 |
| Power of the virus run | core not above release 1.3 (63.3 mW) | 122.4 mW, core 62.5 mW, 59.9 mW in the pads | signoff_full_10 |
| Hold margin at the fast corner, fill bound included | 0.1 ns | +0.135 ns with the bound (+0.133 ns without); setup +0.486 ns with it | make fill-timing on signoff_full_10 |
| Sustained singles rate, four lanes at line rate | at least 50 M/s | 50.0 M/s (bench_singles_msps) | signoff_full_10 |
| Starting utilization; die | square core at 53% +- 0.5%; die at most 9,394,225 um2 (goal) | 53.01% at the floorplan, core 2,258.4 x 2,256.66 um (5,096,441 um2); die 3,019 um, 9,114,361 um2, 279,864 um2 (3.0%) below release 1.3; not pad-limited | targets check and sign-off on routing_10 |
| Static IR drop at 1.25 x virus power | 2% per rail | 0.518% (6.22 mV) VDD, 0.394% (4.73 mV) VSS | signoff_full_10 |
| Hot spots of the virus load, cleared and logged | every hot spot by the specification's rule | 14 hot spots (8 on VDD, 6 on VSS), all cleared (VDD 7.14 to 6.22 mV, VSS 5.45 to 4.73 mV), 33 straps widened | hot-spot log, routing_10 |
| Current density at 1.25 x virus power | every grid segment, via and signal net within the kit's limits (105 C) | worst 0.336 of the limit on VDD, 0.398 on VSS; signal nets 18.3 uA at most against 0.36 mA | make check-em in the record run |
| I/O bounce, 18 outputs on one edge into 10 pF | a quiet output within 0.4 V at 3 nH per supply path (assumption), transistor level | 0.383 V at the fast corner, within the margin up to 3.24 nH; the die's IOVSS rail 0.758 V | make check-io-bounce-spice in the record run |
| Output bus against out_clk | 4.0 ns output delay, 10 pF, at 50% and at a receiver's VIL and VIH with the push-out of simultaneous switching | with the push-out at VIL/VIH: setup +0.704 ns at slow (out_data[5]), hold +0.086 ns at fast (out_data[4]); without it +0.761 and +0.173 ns (record run); at 50%: +1.989 and +0.425 ns; bits within 0.08 ns of each other at their pads | make check-bus-receiver in release_5 |
| Lane inputs while the bus switches | at least 0.1 V to the trip point, grounds apart and with 1 nH shared | low 0.154 V apart, 0.137 V with 1 nH shared (slow); high 1.53 V or more; no glitch | make check-lane-input-margin in release_5 |
| Lane inputs against link_clk | 4.5 ns and 1.0 ns input delay | worst setup +3.640 ns at slow (lane0_data[2]), worst hold +0.844 ns at fast (lane1_frame) | make io-slack on signoff_full_10 |
| Lane capture clock insertion | at most 0.6 ns, slow | 0.578 ns | own target check on routing_10 |
| Core clock skew | at most 0.3 ns | 0.261 ns (insertion 2.125 to 2.386 ns at slow) | own target check on routing_10 |
| Test-mode clock trees | traced | link registers +0.086 ns, SPI registers -0.051 ns from the core registers' mean at slow | clock report of routing_10 |
| Scan-enable tree | sized, timed where it switches | 10,589 pins (131 of them gates) in 1.29 to 1.96 ns, edges 0.28 ns at slow | clock report of routing_10 |
| Scan | 8 chains within 5% | 1,307 to 1,308 flops, 2 lockup latches; shift simulation passes | own scan check in the record run |
| Hold cells per stage | release 1.2's count or below (1,306) | clock tree 560, global route 439, ECO 142: 1,141 cells, 11,512 um2, 0.40 mW (routing_9: 1,021, 935, 305, 2,261 cells; routing_8: 1,306) | make hold-cells and make hold-cause on routing_10 |
| Decap | where the current is drawn | 56,246 cells, 686,511 um2 | routing_10 |
| TopMetal2 wide-line spacing | 5 um | passes on the grid, the final DEF and the filled GDS | own spacing check in the record run |
| Signals on Metal1 to Metal5 | no signal or clock wire above Metal5 | 0 um on TopMetal1 and TopMetal2 (goals); 56,814 signal nets on Metal5 and below | signoff_full_10; own routed layer check |
| DRC, IHP main deck with density | no marker | no marker; 1,231 Pad.fR markers where a bond pad meets its I/O cell noted and not counted | signoff_full_10 |
| DRC, the kit's extra rules | no marker | no marker (`PASS drc 3 of 3 items passed`, 103.1 min beside the record run) | make drc-extra on routing_10 |
| Antenna, stricter deck (diodes only) | no marker | 0 markers (86.2 min on one core) | make antenna-strict on routing_10 |
| LVS | clean | passes, bond pads, decap and spare cells included | signoff_full_10 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits, with the output pads' 10 pF under a written exception | 37 of 37 items | signoff_full_10 |
| Bench | every run passes; the bench is locked | 12 runs, 17 of 17 items; also on both netlists from random starts and all ones; `signoff lock` passes | signoff_full_10 |
| Coverage | 90% lines and branches | 99.1% lines, 97.2% branches | signoff_full_10 |
| Mutants | 85% of 30, 70% of 20 control | 90%, 85% | signoff_full_10 |

## Power by load

Core power (pads apart) from sign-off's own power check on a copy of the
configuration for each load, typical corner, func mode (run record Clock
gating for the method; `make power-loads` on routing_8, routing_9 and
routing_10):

| Load | Window | Release 1.2 | Release 1.3 | Release 1.4 |
|---|---|---|---|---|
| virus | run virus, 70,129 to 95,129 ns | 90.64 mW (147.11 mW with pads) | 63.33 mW (123.22 mW) | 62.51 mW (122.42 mW) |
| workload | run workload, 66,569 to 474,570 ns | 72.33 mW | 43.33 mW | 42.55 mW |
| idle | run spi, 11,000 to 318,000 ns | 56.33 mW | 17.40 mW | 17.29 mW |

Release 1.4 holds release 1.3's power on all three loads. The clock tree
took 8.71 mW on the virus load (9.3 mW in release 1.3) with 34 fewer gates,
and the register clock pins 13.48 mW. OpenSTA, which the power check uses,
counts a held flop's clock pin at about twice the Liberty's energy in every
release alike.

## Cell count

The planned size of about 32,000 cells was an early estimate. Synthesis at
WINDOW_DEPTH 16, the depth within the allowed 16 to 32 nearest that estimate,
gave 56,552 cells at the RTL freeze, and every depth from 16 to 32 lies above
it (`runs/window_depth.rst`). With the clock gating of release 1.3 the gated
registers lost their enable multiplexers. Release 1.4's synthesis, with one
gate where registers share an enable, gives 43,419 cells (43,410 in
sign-off's count, which leaves out the pads), against 43,376 for release 1.3
and 57,782 for release 1.2. This measured count is the design's size; the
design is neither padded nor cut to move it. The layout adds 672 spare cells
with 240 tie cells, 56,246 decap cells (routing_10) and the fill cells, none
of which is counted here. By unit (`runs/cell_count.rst`, from `make
cell-count`):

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
The design's function did not change: the locked bench, the mutants (the same
six survivors), coverage and equivalence on both netlists pass on this RTL.
The core is 5,096,441 um2 and the die 9,114,361 um2, sized for 53% from the
gated netlist.

## Closed and open

Closed: specification, interface reference and review table; model; RTL;
a twelve-run bench, locked since release 1.3; constraints for func, mbist,
shift and capture; the flow from synthesis to GDS with saved databases, the
ECO stage and the grid ECO stage; bond pads, seal ring and fill; CI; the
project's own checks; the hot-spot log; the hand-off views and integration
notes; and every check of the sign-off command. Release 1.3's power recovery
(clock gating) stands. Release 1.4's area recovery (review table N1), the
hold cells at their cause (N2), the bus's chains set from the routed layout
and timed with the push-out (N3), the analysis of mutant 108 (N4) and the
lane inputs while the bus switches (N5) are closed on layout run routing_10.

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
  east row's supply paths short and bring IOVSS and VSS to the board
  separately (integration notes). The transistor-level runs leave out mutual
  inductance, the ring's own inductance and the board, and their 50 ohm
  damping is an assumption. The lane-margin deck, which puts the six VDD pad
  cells on the worst pair's rails, reads the quiet output at 0.422 V (0.384 V
  without them); the nearest VDD pad is east 27, so the bounce check's
  leaving them out is plausible but not shown.
- **Bus at the receiver's levels**: with the push-out at VIL/VIH: setup +0.704 ns at slow (out_data[5]), hold +0.086 ns at fast (out_data[4]); without it +0.761 and +0.173 ns (record run); at 50%: +1.989 and +0.425 ns; bits within 0.08 ns of each other at their padsWEAK
- **Hold cells**: 1,141, below release 1.2's 1,306, but 610 of those that
  `make hold-cause` charges remain on copies between the registers of two
  clock gates with enables of their own (pipeline stages), where the
  clocks part above the gates and the 5% derates on the unshared levels cost
  +0.079 ns; 103 sit on the window's qualified gate into its stage 3 gate,
  which the tree taps one level apart.
- **Test-mode clock trees**: the tree builder balances the branches behind
  the test clock muxes only to about 0.15 ns after the tree, and routing
  moves them (+0.086 and -0.051 ns at slow in routing_10). Nothing is fixed,
  since they act only in the capture mode, where sign-off passes.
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
  derating to the 125 C of the slow corner; the worst ratio is 0.398.
- **Estimates**: the process monitor's power is only what its Liberty view
  states, the pads' own current is not in the drop analysis, the decap droop
  is a lumped bound, and the SRAMs' fast views are at -55 C against -40 C for
  the cells.
- **Bond pads**: the kit's I/O cells give less than the bond pad's 7 um of
  exit metal; sign-off notes these Pad.fR markers and does not count them.
- **Grid ECO**: it still widens whole straps.
- **Bench**: six mutants survive in signoff_full_10 (1, 19, 24, 96, 108 and
  109). Mutant 108 keeps a counter read request for one cycle only, and no
  bench run reads a counter during traffic: a bench hole, shown by the probe
  `tests/probes/mutant108/run.sh` and listed for the next change of the
  bench, which is locked in this release. The counter bank's unit testbench
  no longer builds and is run by nothing. The verification document lists
  these and the other weaknesses.
- **Equivalence in sign-off**: 34 of 33,790 compare points, behind clock
  gates, rest on 20,000 random cycles rather than a proof (a note of the
  check, which passes); the project's own equivalence proof of the stitched
  netlist is complete.

The sign-off command is the project's sign-off, and only SIGNOFF PASS counts.

CI (`.ci/run`) passed on a clean clone with an empty HOME on commit 6305fbb
(9 min 5 s, beside the record run), which holds every change of release 1.4
to the flow and the checks, and on commit 6c4ab26 (8 min 13 s), which adds
the recorded figures and the documents; the later commits change documents
only.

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
| `tb/`, `tests/` | top-level testbench, case generator and generated cases, bad inputs of the own checks, the mutant 108 probe |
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
| `make hold-cause` | every hold cell charged to the clock groups of the path it pads, with the skew, gate, subtree and derate terms, per kind, stage and unit (`HOLD_CAUSE_BASELINE` compares with an earlier run's reports) |
| `make bus-pad-pushout` | the output pads' delay with their supply pair's outputs switching alone and together, at every corner and receiver level, into `views/out_pad_pushout.tsv` |
| `make check-lane-input-margin` | the lane inputs at a driver's levels while the east row switches, at transistor level, with grounds apart and joined; the trip point at every corner |
| `tests/probes/mutant108/run.sh` | counter reads of bank 0 during traffic on the sources and on a copy with mutant 108; passes when only the copy fails |
| `make io-slack`, `make flow-vs-signoff` | slack of every lane input and bus output per mode and corner on sign-off's parasitics; the flow's routed slack against sign-off per mode |
| `make hold-cells` | hold cells that each layout stage added, with their area and virus-run power |
| `make pad-table LAYOUT_RUN=NAME` | the pad and bonding table of the integration notes from the final DEF |
| `make fill-timing` | every mode timed with the bound on fill capacitance |
| `make drc-extra`, `make antenna-strict` | the kit's extra DRC rules and the stricter antenna deck on the final GDS |
| `make cases` | writes the bench's case files again from the model |

A stage runs again when the content of its inputs changes.
