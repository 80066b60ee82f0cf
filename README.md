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

**Status: signed off, release 1.2.** Layout run routing_8 was built by
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit 35e0518
with its own empty build folder, from synthesis to GDS. Its sign-off run
signoff_full_8 ended SIGNOFF PASS with 29 checks, and with the project's own
checks the command ended with exit status 0 (117.5 minutes). On the same
build, with the checkout moved to commit fcc690f, which adds only the
recorded figures, release run release_3 (`SIGNOFF_FLAGS=--release`) rebuilt
nothing and ended SIGNOFF PASS with the release bars (30 checks, record 29 of
29), its own checks passing with exit status 0. The kit's extra DRC rules and
the stricter antenna deck ran on the same GDS and were clean, and `make
handoff` drew the drop maps, wrote the hot-spot log from release_3 and
gathered the hand-off from that build (run record Release run of release
1.2). The handed-off GDS has SHA-256
9ff851a051c03cc88fd76fd976b8b76066aa411789ffa73343e784939e037d72 and the
sign-off database
03e655c626f13cb1661ff943fb36450f1dd3f7ddd4349ffb9e0efc361d05cbc8. The
figures below come from signoff_full_8 unless a row names another run.
Release 1.1 (routing_7, signoff_full_7, release_2, commit 3675d55) and
release 1.0 (signoff_full_5, release_1, commit 759b765) stay buildable from
their commits.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 100 MHz, every mode (func, mbist, shift, capture) at slow and fast | setup +0.948 ns, hold +0.125 ns, 72 of 72 slack items | signoff_full_8 |
| Hold margin at the fast corner, fill bound included | 0.1 ns | +0.128 ns with the bound (+0.125 ns without) | make fill-timing on signoff_full_8 |
| Own timer against sign-off | worst path of every mode and corner within 10 ps | 24 of 24 worst paths the same in both timers, within 0.1 ps | make timer-compare on signoff_full_8 |
| Flow against sign-off | known, per mode | slow setup -144.3 (capture) to +104.3 ps (shift), +15.1 ps in func and mbist; fast hold +25.0 ps in every mode (flow minus sign-off) | make flow-vs-signoff on signoff_full_8 |
| Metal fill beside signal wires | bounded, spacing from the density margin | Metal2 0.43, Metal3 and Metal4 0.6, Metal5 1.0 um; with the bound setup +0.716 ns (0.232 ns less) and hold +0.128 ns | make fill-timing on signoff_full_8 |
| Sustained singles rate, four lanes at line rate | at least 50 M/s | 50.0 M/s (bench_singles_msps) | signoff_full_8 |
| Square core, 53% starting utilization | 53% | 53.20% at the floorplan; core 5,303,854 um2, die 9,394,225 um2 (goal at most 9,394,225) | floorplan check; signoff_full_8 |
| Placement density | derived from the rows | 0.48 (final utilization 0.396 plus 0.08) | routing_8 |
| Static IR drop at 1.25 x virus power | 2% per rail | 0.809% (9.71 mV) VDD, 0.494% (5.94 mV) VSS | signoff_full_8 |
| Hot spots of the virus load, cleared and logged | every hot spot by the specification's rule | 21 hot spots, all cleared (VDD 10.79 to 9.71 mV, VSS 7.68 to 5.93 mV), 43 straps widened | hot-spot log, routing_8 and release_3 |
| Current density at 1.25 x virus power | every grid segment, via and signal net within the kit's limits (105 C) | worst 0.510 of the limit (a VSS Metal1 followpin, 0.224 mA), 0.434 on VDD; SRAM supply connections 0.088; signal nets 70.2 uA at most against 0.36 mA (core_clk tree) | make check-em on signoff_full_8 |
| I/O supply bounce, 18 outputs on one edge into 10 pF | 0.4 V at 3 nH per supply path (assumption) | 0.356 V on the worst IOVSS pad at the fast corner, within the margin up to 3.37 nH; I/O current 17.1 mA, ring drop 0.11 mV | make check-io-bounce on signoff_full_8 |
| Output bus against out_clk | 4.0 ns output delay, 10 pF | worst setup +1.600 ns at slow, worst hold +0.392 ns at fast (func and mbist) | make io-slack on signoff_full_8 |
| Lane inputs against link_clk | 4.5 ns and 1.0 ns input delay | worst setup +3.520 ns at slow (lane0_data[2]), worst hold +0.844 ns at fast (lane1_frame) | make io-slack on signoff_full_8 |
| Lane capture clock insertion | at most 0.6 ns, slow | 0.578 ns (`target insertion_lane_capture: limit 0.60 ns, measured 0.578 ns at slow: pass`) | own target check on routing_8 |
| Core clock skew | at most 0.3 ns | 0.273 ns | own target check on routing_8 |
| Test-mode clock trees | balanced with the core tree | link registers +0.081 ns, SPI registers -0.151 ns from the core registers' mean at slow (0.021 ns at most in routing_7) | clock report of routing_8 |
| Scan-enable tree | sized, timed where it switches | 1.29 to 2.01 ns, edges 0.31 ns at slow; timed in the shift mode | clock report of routing_8; signoff_full_8 |
| Scan | 8 chains within 5% | 1,307 to 1,308 flops, 2 lockup latches, regrouped by clock leaf; shift simulation passes | own scan check on routing_8 |
| Hold cells per stage | only what the layout needs | clock tree 764, global route 421, ECO 121: 1,306 cells, 14,096 um2, 0.52 mW (routing_7: 2,056, 382, 103; 28,444 um2, 0.64 mW) | make hold-cells on routing_8 and signoff_full_8 |
| Spare cells | spread over the core | 48 groups, 672 cells and 240 tie cells | routing_8 |
| Decap | where the current is drawn | 70,460 cells, 860,704 um2; droop bound in the specification | routing_8 |
| TopMetal2 wide-line spacing | 5 um | passes on the grid, the final DEF and the filled GDS (closest 5.000 um) | own spacing check on routing_8 |
| Signals on Metal1 to Metal5 | no signal or clock wire above Metal5 | 0 um on TopMetal1 and TopMetal2 (goals); no wire or via above Metal5 | signoff_full_8; own routed layer check |
| DRC, IHP main deck with density | no marker | no marker; 1,228 Pad.fR markers where a bond pad meets its I/O cell noted and not counted | signoff_full_8 |
| DRC, the kit's extra rules | no marker | no marker (`PASS drc 3 of 3 items passed`, 87.3 min); routing_7 also clean | make drc-extra on routing_8 |
| Antenna, stricter deck (diodes only) | no marker | 0 markers (70.0 min on one core); routing_7 also 0 | make antenna-strict on routing_8 |
| LVS | clean | passes, bond pads, decap and spare cells included | signoff_full_8 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits, with the output pads' 10 pF under a written exception | 37 of 37 items; the 20 output pad pins drive 10 pF against a Liberty max_capacitance of 2.1 to 6.5 pF (known limits) | signoff_full_8 |
| Bench | every run passes | 12 runs, 17 of 17 items; also on both netlists from random starts and all ones | signoff_full_8 |
| Coverage | 90% lines and branches | 99.1% lines, 98.4% branches | signoff_full_8 |
| Mutants | 85% of 30, 70% of 20 control | 90%, 95% | signoff_full_8 |
| Power of the virus run | reported | 147.1 mW, 56.5 mW of it in the pads | signoff_full_8 |

## Cell count

The planned size of about 32,000 cells was an early estimate. Synthesis at
WINDOW_DEPTH 16, the depth within the allowed 16 to 32 nearest that estimate,
gave 56,552 cells at the RTL freeze, and every depth from 16 to 32 lies above
it (`runs/window_depth.rst`). The merge's 40-bit compares added 872, for
57,424 cells in the synthesis report (57,415 in sign-off's count, which leaves
out the pads). With the 16 mA bus pads of release 1.2, whose inputs load the
output registers differently, synthesis gave 57,782 (57,773 in sign-off's
count). This measured count is the
design's size; the design is neither padded nor cut to move it. The layout
adds 672 spare cells with 240
tie cells, 70,460 decap cells (routing_8) and the fill cells, none of which is counted
here. By unit (`runs/cell_count.rst`, from
`make cell-count`):

| Unit | Cells | Share |
|---|---|---|
| u_window | 12,897 | 22.3% |
| u_counter_bank | 10,760 | 18.6% |
| u_estimator | 6,907 | 12.0% |
| u_pair_gen | 5,029 | 8.7% |
| u_out_queue | 4,869 | 8.4% |
| u_lane_fifo | 4,273 | 7.4% |
| u_merge | 2,521 | 4.4% |
| u_frame_timer | 1,977 | 3.4% |
| u_sector_totals | 1,521 | 2.6% |
| u_out_tx | 1,423 | 2.5% |
| u_regfile | 1,192 | 2.1% |
| u_spi_slave | 1,046 | 1.8% |
| u_bank | 968 | 1.7% |
| u_lane_rx | 926 | 1.6% |
| u_lane | 655 | 1.1% |
| (top level) | 397 | 0.7% |
| u_mbist | 280 | 0.5% |
| pads | 72 | 0.1% |
| u_reset_ctrl | 68 | 0.1% |
| u_pmon | 1 | 0.0% |
| Total | 57,782 | 100.0% |

## RTL

The RTL was frozen at commit 73c993a. One change came after the freeze, with
a failing bench run as its reason: the merge order and the late check now
compare whole 40-bit timestamps (commit 5784ead), because after a lane held
one timestamp for more than 131 us the 24-bit check dropped every restarted
lane as late (bench run `freeze`). The whole bench, the mutants and the layout
from synthesis ran again after it. A second change came with release 1.2,
with the failing I/O bounce estimate of release 1.1 as its reason: the bus
outputs use the 16 mA pad cell (commit db17940, run record I/O supplies and
output switching). The core is 5,303,854 um2 and the die 9,394,225 um2, the
outline of the freeze.

## Closed and open

Closed: specification, interface reference and review table; model; RTL;
a twelve-run bench with model-checked and directed runs; constraints for
func, mbist, shift and capture; the flow from synthesis to GDS with saved
databases, the ECO stage and the grid ECO stage; bond pads, seal ring and
fill; CI; the project's own checks; the hot-spot log; the hand-off views and
integration notes; and every check of the sign-off command. The findings made
when release 1.1 was read as a tapeout hand-off (review table, L1 to L6) are
answered on layout run routing_8: every DRC deck on the released GDS, current
density, I/O supplies and output switching, hold cells at their causes, one
clean build from source to hand-off, and figures quoted from their commands.

Nothing stands in `signoff/pending`. These limits and weaknesses are known
and written down:

- **Output pads beyond their Liberty limit**: the 18 bus outputs drive the
  specification's 10 pF through sg13g2_IOPadOut16mA, whose Liberty
  max_capacitance is 2.095 pF at slow (4.213 pF typical, 6.496 pF fast).
  Sign-off takes these pins under a written exception in its configuration
  and times them with the cell's tables, which reach 30 pF. At 10 pF each
  output's delay is 4.40 ns (rise) and 4.07 ns (fall) with edges of 3.75 and
  3.55 ns at slow, and 1.96 and 1.52 ns with edges of 1.73 and 1.61 ns at fast
  (specification and integration notes). The output budget is met at 50%
  crossings; a receiver whose threshold lies away from mid-supply loses up to
  half an edge of it.
- **I/O bounce is an estimate**: a linear model from the pad's Liberty with
  3 nH per supply path assumed, since the specification names no package; a
  transistor-level check of the output driver did not converge, and the I/O
  rails are not in the sign-off's drop analysis. The board and package must
  hold each I/O supply path of the east row to 3 nH (integration notes).
- **Window depth**: 16 entries miss up to 13.6% of delayed pairs with Poisson
  singles at the full rate and the widest windows (specification, window
  section); prompt pairs are not missed.
- **Widest window at the full rate**: pair_gen forms one record per cycle, so
  above a 20 ns coincidence width with every sector pair the merge stalls and
  the lanes overflow at 50 M singles/s (specification). Seen in a trial run
  that was not kept.
- **Metal fill**: extraction does not see it; its bound is timed apart
  (`make fill-timing`), and Metal2 keeps the kit's minimum spacing, since a
  wider one leaves its lowest window under 27%.
- **Hold cells left**: 1,306 hold cells remain. The lane capture branch
  launches up to 0.8 ns ahead of the registers that it feeds, the bank SRAMs'
  BIST pins ask up to 0.39 ns of hold behind collar flops next to them, and
  the output ports are repaired in sessions with both corners loaded, where
  the forwarded clock's latency mixes them (run record Hold padding before
  routing).
- **Test-mode clock trees**: in routing_8 the link and SPI registers sit
  0.081 ns after and 0.151 ns before the core registers' mean at slow in the
  capture mode (0.021 ns at most in routing_7); sign-off passes there, and the
  cause was not traced.
- **Current density**: the kit rates its limits at 105 C, and gives no
  derating to the 125 C of the slow corner; the worst ratio is 0.51.
- **Estimates**: the process monitor's power is only what its Liberty view
  states, the pads' own current is not in the drop analysis, the decap droop
  is a lumped bound, and the SRAMs' fast views are at -55 C against -40 C for
  the cells.
- **Bond pads**: the kit's I/O cells give less than the bond pad's 7 um of
  exit metal; sign-off notes these Pad.fR markers and does not count them.
- **Grid ECO**: it still widens whole straps; a trial that widened them only
  around the spots cleared 18 of 25 (`runs/grid_eco_local.rst`).
- **Bench**: four mutants survive with no port-visible effect (0, 23, 29 and
  99 in signoff_full_8; 23 was numbered 24 in signoff_full_7), and the SRAM
  access rates of the virus run are checked in the four-state simulator on
  the RTL only; the verification document lists these and the other
  weaknesses.

The sign-off command is the project's sign-off, and only SIGNOFF PASS counts.

CI (`.ci/run`) passed on a clean clone with an empty HOME on commit 6e79b89 (5 min 9 s) and on commit cc027aa (6 min 16 s), which holds every change of release 1.2 but the README and the records that follow it; those commits change documents only.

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
| `make check-io-bounce` | I/O supply current, ring drop and the bounce of the output bus switching on one edge |
| `make io-slack`, `make flow-vs-signoff` | slack of every lane input and bus output per mode and corner on sign-off's parasitics; the flow's routed slack against sign-off per mode |
| `make hold-cells` | hold cells that each layout stage added, with their area and virus-run power |
| `make pad-table LAYOUT_RUN=NAME` | the pad and bonding table of the integration notes from the final DEF |
| `make fill-timing` | every mode timed with the bound on fill capacitance |
| `make drc-extra`, `make antenna-strict` | the kit's extra DRC rules and the stricter antenna deck on the final GDS |
| `make cases` | writes the bench's case files again from the model |

A stage runs again when the content of its inputs changes.
