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

**Status: signed off, release 1.1.** Layout run routing_7 was built by
`make signoff` in a clean checkout of commit d3f155d, from synthesis to GDS,
and its sign-off run signoff_full_7 (`SIGNOFF_FLAGS=--record`) ended SIGNOFF
PASS with 29 checks. Release run release_2 (`make signoff
SIGNOFF_FLAGS=--release` on the same build, at commit 3675d55) ended SIGNOFF
PASS with the release bars (30 checks, every figure within the record), and
every own check passed. The own checks of the record run had stopped on the
96 spare flops, which the scan checks then counted as chain flops; the two
check scripts were corrected (commits 33e3f3f and 45ea558) before the release
run. No commit after d3f155d changes an input of a build stage: they add the
record, correct those checks, make the rules of the fill, the drop analysis
and the export hang on content signatures instead of file dates (cfd0721),
and change documents and records. `make handoff` gathered the 19 hand-off
files from the build of routing_7 in a clean checkout of commit 9affc60. The
figures below come from
signoff_full_7 unless a row names another run. Release 1.0 (signoff_full_5,
release_1, commit 759b765) stays buildable from its commit.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 100 MHz, every mode (func, mbist, shift, capture) at slow and fast | setup +0.800 ns, hold +0.117 ns, 72 of 72 slack items | signoff_full_7 |
| Hold margin at the fast corner, fill bound included | 0.1 ns | +0.125 ns with the bound (+0.117 ns without) | make fill-timing on signoff_full_7 |
| Own timer against sign-off | worst path of every mode and corner within 10 ps | 24 of 24 worst paths the same in both timers, within 0.1 ps; the flow reads fast hold 33 ps and slow setup 15 ps better than sign-off | make timer-compare on signoff_full_7 |
| Metal fill beside signal wires | bounded, spacing from the density margin | Metal2 0.43, Metal3 and Metal4 0.6, Metal5 1.0 um; with the bound setup +0.538 ns (0.262 ns less) and hold +0.125 ns | make fill-timing on signoff_full_7 |
| Sustained singles rate, four lanes at line rate | at least 50 M/s | 50.0 M/s (bench_singles_msps) | signoff_full_7 |
| Square core, 53% starting utilization | 53% | 53.12% at the floorplan; core 5,303,854 um2, die 9,394,225 um2 (goal at most 9,394,225) | floorplan check; signoff_full_7 |
| Placement density | derived from the rows | 0.48 (final utilization 0.394 plus 0.08) | routing_7 |
| Static IR drop at 1.25 x virus power | 2% per rail | 0.720% (8.64 mV) VDD, 0.501% (6.01 mV) VSS | signoff_full_7 |
| Hot spots of the virus load, cleared and logged | every hot spot by the specification's rule | 16 hot spots, all cleared (VDD 10.05 to 8.64 mV, VSS 7.83 to 6.01 mV), 34 straps widened | hot-spot log, routing_7 and signoff_full_7 |
| Lane capture clock insertion | at most 0.6 ns, slow | 0.573 ns | own target check on routing_7 |
| Core clock skew | at most 0.3 ns | 0.255 ns | own target check on routing_7 |
| Test-mode clock trees | balanced with the core tree | link and SPI registers within 0.021 ns of the core registers' mean | clock report of routing_7 |
| Scan-enable tree | sized, timed where it switches | 1.25 to 2.23 ns, edges 0.28 ns at slow; timed in the shift mode | clock report of routing_7; signoff_full_7 |
| Scan | 8 chains within 5% | 1,306 to 1,308 flops, 2 lockup latches; shift simulation passes | scan stitching and own scan check on routing_7 |
| Hold cells of the routed-database ECO | few | 103 (760 in routing_5) | routing_7 |
| Spare cells | spread over the core | 48 groups, 672 cells and 240 tie cells | routing_7 |
| Decap | where the current is drawn | 67,447 cells, 823,678 um2; droop bound in the specification | routing_7; make decap-estimate |
| TopMetal2 wide-line spacing | 5 um | passes on the grid, the final DEF and the filled GDS (closest 5.000 um) | own spacing check on routing_7 |
| Signals on Metal1 to Metal5 | no signal or clock wire above Metal5 | 0 um on TopMetal1 and TopMetal2 (goals); no wire or via above Metal5 | signoff_full_7; own routed layer check |
| DRC, IHP main deck with density | no marker | no marker; 1,282 Pad.fR markers where a bond pad meets its I/O cell noted and not counted | signoff_full_7 |
| LVS | clean | passes, bond pads, decap and spare cells included | signoff_full_7 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 37 of 37 items | signoff_full_7 |
| Bench | every run passes | 12 runs, 17 of 17 items; also on both netlists from random starts and all ones | signoff_full_7 |
| Coverage | 90% lines and branches | 99.1% lines, 98.4% branches | signoff_full_7 |
| Mutants | 85% of 30, 70% of 20 control | 90%, 95% | signoff_full_7 |
| Power of the virus run | reported | 163.1 mW, 72.1 mW of it in the pads | signoff_full_7 |

## Cell count

The planned size of about 32,000 cells was an early estimate. Synthesis at
WINDOW_DEPTH 16, the depth within the allowed 16 to 32 nearest that estimate,
gave 56,552 cells at the RTL freeze, and every depth from 16 to 32 lies above
it (`runs/window_depth.rst`). The merge's 40-bit compares added 872, for
57,424 cells in the synthesis report (57,415 in sign-off's count, which leaves
out the pads). This measured count is the design's size; the design is
neither padded nor cut to move it. The layout adds 672 spare cells with 240
tie cells, 67,447 decap cells and the fill cells, none of which is counted
here. By unit (`runs/cell_count.rst`, from
`make cell-count`):

| Unit | Cells | Share |
|---|---|---|
| u_window | 12,943 | 22.5% |
| u_counter_bank | 10,642 | 18.5% |
| u_estimator | 6,775 | 11.8% |
| u_pair_gen | 4,979 | 8.7% |
| u_out_queue | 4,926 | 8.6% |
| u_lane_fifo | 4,263 | 7.4% |
| u_merge | 2,388 | 4.2% |
| u_frame_timer | 2,000 | 3.5% |
| u_sector_totals | 1,482 | 2.6% |
| u_out_tx | 1,423 | 2.5% |
| u_regfile | 1,195 | 2.1% |
| u_spi_slave | 1,040 | 1.8% |
| u_bank | 972 | 1.7% |
| u_lane_rx | 927 | 1.6% |
| u_lane | 650 | 1.1% |
| (top level) | 395 | 0.7% |
| u_mbist | 279 | 0.5% |
| pads | 72 | 0.1% |
| u_reset_ctrl | 72 | 0.1% |
| u_pmon | 1 | 0.0% |
| Total | 57,424 | 100.0% |

## RTL

The RTL was frozen at commit 73c993a. One change came after the freeze, with
a failing bench run as its reason: the merge order and the late check now
compare whole 40-bit timestamps (commit 5784ead), because after a lane held
one timestamp for more than 131 us the 24-bit check dropped every restarted
lane as late (bench run `freeze`). The whole bench, the mutants and the layout
from synthesis ran again after it. The core is 5,303,854 um2 and the die
9,394,225 um2, the outline of the freeze.

## Closed and open

Closed: specification, interface reference and review table; model; RTL;
a twelve-run bench with model-checked and directed runs; constraints for
func, mbist, shift and capture; the flow from synthesis to GDS with saved
databases, the ECO stage and the grid ECO stage; bond pads, seal ring and
fill; CI; the project's own checks; the hot-spot log; the hand-off views and
integration notes; and every check of the sign-off command. The findings made when
release 1.0 was read as a hand-off (review table, K1 to K10) are answered on
layout run routing_7.

Nothing stands in `signoff/pending`. These limits and weaknesses are known
and written down:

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
- **Flow against sign-off**: the flow extracts once at nominal capacitance, so
  at the fast corner it reads hold up to 0.03 ns better than sign-off; the
  flow's hold margin of 0.15 ns allows for it (timer correlation in the
  sign-off record).
- **Hold cells before routing**: the clock tree and global routing stages
  repair hold with the default padding (2,044 and 382 cells in routing_7);
  only the routed-database ECO was studied.
- **Estimates**: the process monitor's power is only what its Liberty view
  states, the I/O rails and the pads' own current are not in the drop
  analysis, current density is not judged, the decap droop is a lumped bound,
  and the SRAMs' fast views are at -55 C against -40 C for the cells.
- **Bond pads**: the kit's I/O cells give less than the bond pad's 7 um of
  exit metal; sign-off notes these Pad.fR markers and does not count them.
- **Grid ECO**: it still widens whole straps (34 in routing_7); a trial that
  widened them only around the spots cleared 18 of 25
  (`runs/grid_eco_local.rst`).
- **Not rerun on routing_7**: the kit's extra DRC rules and the stricter
  antenna deck ran on routing_5 only; they were not run again for want of time, so routing_7 is checked by the main DRC deck with density and by the sign-off's antenna check.
- **Bench**: four mutants survive with no port-visible effect (0, 24, 29 and
  99), and the SRAM access rates of the virus run are checked in the
  four-state simulator on the RTL only; the verification document lists these
  and the other weaknesses.

The sign-off command is the project's sign-off, and only SIGNOFF PASS counts.

CI (`.ci/run`) passed on a clean clone of the release commit 3675d55 with an empty HOME, in 5 min 43 s, and again on commit 9affc60 (the README of release 1.1), in 4 min 37 s; the later commits change documents only.

## Documents

- Ascolite-CP specification (`doc/spec.rst`): formats, units and pipeline,
  clocks, resets, modes, memories, pads, floorplan, power and hot spots, test
  and budgets, and the design's stated limits (window depth, widest window at
  the full rate).
- Ascolite-CP interface reference (`doc/interface.rst`): ports, registers and
  the outcome wherever requests meet.
- Ascolite-CP integration notes (`doc/integration.rst`): hand-off views, pad
  and bonding table, power-up and reset, clocks and modes, scan, memory BIST.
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
