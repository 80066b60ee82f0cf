# Ascolite-CP

Ascolite-CP is the coincidence processor of a four-sector PET scanner with
1,024 crystals per sector. It merges four 8-bit lanes of time-sorted singles
into one stream of up to 50 M singles/s, tests every arrival against a prompt
and a delayed window, counts singles and delayed coincidences per crystal in
four SRAM counter banks, estimates each crystal's randoms from the singles at
the end of each frame, and sends prompt, delayed, rate and frame records on a
16-bit output bus. An SPI port holds the registers and starts the memory BIST.
It is one flat level, `ascolite`, in IHP SG13G2 at 100 MHz, with eight SRAMs,
a process monitor and 96 pads.

![Routed layout of ascolite](doc/ascolite_layout.png)

**Status: not signed off.** The RTL is frozen (last RTL change at commit
73c993a). The whole sign-off ran on the routed layout and GDS of layout run
routing_4 (commit 88ca9f0) and ended SIGNOFF OPEN: 28 checks passed and two
stand open in `signoff/pending` (metal density in DRC, and a tool row on the
port pins' layer). Figures below come from that run, signoff_full_3, unless a
row names another; `runs/` gives the report lines.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 100 MHz, every mode (func, mbist, shift, capture) at slow and fast | setup +0.672 ns, hold +0.063 ns, 72 of 72 slack items | signoff_full_3 |
| Sustained singles rate, four lanes at line rate | at least 50 M/s | 50.0 M/s (bench_singles_msps) | signoff_full_3 |
| Merge output to out_queue, no contention | at most 6 cycles | 5 cycles over 3,342 arrivals | own target check on routing_4 |
| Standard cells | about 32,000 | 56,552 after synthesis at WINDOW_DEPTH 16; **open** | signoff_full_3 |
| Square core, 53% starting utilization | 53% | 2,304 x 2,302 um at 53.0%; core 5,303,854 um2, die 9,394,225 um2 | floorplan check; signoff_full_3 |
| Static IR drop at 1.25 x virus power | 2% per rail | 0.84% (10.04 mV) worst rail | signoff_full_3 |
| Lane capture clock insertion | at most 0.6 ns, slow | 0.554 to 0.568 ns | routing_4 clock report |
| Scan | 8 chains within 5% | 1,307 to 1,308 flops, 2 lockup latches; shift simulation passes | scan stitching; own scan check on routing_4 |
| TopMetal2 wide-line spacing | 5 um | 5.000 um closest, DEF and filled GDS | own spacing check on routing_4 |
| Signals on Metal1 to Metal5 | no wire above Metal5 | no wire above Metal5; sign-off counts the 64 port pins on the pads' TopMetal2 (**open**, tool row) | signoff_full_3 |
| DRC, IHP main deck with density | no marker | front-end and back-end clean; metal density under its minimum (**open**) | signoff_full_3 |
| LVS | clean | passes | signoff_full_3 |
| Electrical (slew, capacitance, fanout) | Liberty and SDC limits | 37 of 37 items | signoff_full_3 |
| Bench | every run passes | 12 runs, 17 of 17 items; also on both netlists from three random starts and all ones | signoff_full_3 |
| Coverage | 90% lines and branches | 99.1% lines, 98.4% branches | signoff_full_3 |
| Mutants | 85% of 30, 70% of 20 control | 90%, 95% | signoff_full_3 |
| Power of the virus run | reported | 165.8 mW, 76.0 mW of it in the pads | signoff_full_3 |

## RTL freeze

The RTL is frozen at commit 73c993a, after the last change that the sign-off
runs called for (the reset synchronizer's test bypass as one kit mux, which
the crossing check showed). The floorplan at 53% starting utilization gives a
core of 5,303,854 um2 and a die of 9,394,225 um2 (die_area_um2 of run
signoff_full_3). A later RTL change needs a reason from a report, a review or
a failing test.

## Open items

Closed: specification, interface reference and review table; model; full RTL
with WINDOW_DEPTH set; testbench with twelve runs; constraints for func, mbist,
shift and capture; the flow from synthesis to GDS with saved databases; CI;
the project's own checks; crossings, timing, clocks, power, drop, LVS,
equivalence, gate-level simulation, coverage and mutants in sign-off.

Open, each with its figure in `signoff/pending` or here:

- **DRC metal density**: in signoff_full_3, global Metal2 34.68% against 35%,
  and Metal2 to Metal5 under 25% in 6 to 9 windows of 800 um, because the
  kit's fill squares seldom fit between routes. A second fill pass of the
  flow's own (commit 4063e6d, runs/density_1.rst) gives 39.27% global Metal2
  and no density marker in the kit's density deck, but the whole sign-off has
  not run on that GDS, so the item stays open.
- **Routing top layer** (tool row): sign-off counts the 64 port pins on the
  pads' own TopMetal2 pad pins as nets above Metal5; no wire is above Metal5,
  and the floorplan check's routing-layer item stands in.
- **Cell count**: 56,552 against about 32,000 planned; the window, pair_gen,
  the counter banks and the record FIFOs in flip-flops are larger than the
  plan's estimates (runs/window_depth.rst). Inferred clock gating was not
  tried.
- **Hold margin into the SRAMs**: 0.063 ns at the fast corner, below the
  0.1 ns margin wanted.
- **Not run**: the kit's extra DRC rules (`extra_rules = false` for run time)
  and the stricter antenna deck; no bond pads are drawn in the GDS.
- **Bench weaknesses** and the four mutants that no port can show are listed
  in the verification document.

The sign-off command is the project's sign-off; only SIGNOFF PASS counts, and
this design is **not signed off**.

## Documents

- Ascolite-CP specification (`doc/spec.rst`): formats, units and pipeline,
  clocks, resets, modes, memories, pads, floorplan, power, test and budgets.
- Ascolite-CP interface reference (`doc/interface.rst`): ports, registers and
  the outcome wherever requests meet.
- Design review (`doc/design_review.rst`): every finding with its test or run
  and result.
- Ascolite-CP verification (`doc/verification.rst`): bench runs, mutants,
  coverage, the project's own checks and the known weaknesses.
- Run records (`runs/`): one table of the layout runs and a short record of
  each run that decided something.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `design.json` lists them |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | top-level testbench, case generator and generated cases, bad inputs of the own checks |
| `constraints/` | SDC by mode (func, mbist, shift, capture), arranged by clock and interface |
| `flow/` | one Tcl script per layout stage, settings by stage |
| `scripts/` | the project's own checks |
| `views/` | LEF and Liberty of the process monitor black box |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | everything that names a particular tool: make includes, synthesis script, tool versions and which tool runs each step (`tools/README.rst`) |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools listed in
`tools/README.rst` (synthesis, place and route, simulator, equivalence),
OpenROAD, KLayout, Verilator, Python 3 with pytest, and the `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

Make `build/` a link to a folder outside the checkout before the first run
(for example `ln -s /var/cache/ascolite/build build`), or let make create it.

| Command | What it does |
|---|---|
| `make test` | the test command, run by CI: model tests; sign-off of the sources (lock, design, bench, mutants, coverage); every bench run in the four-state simulator; the layout flow through scan stitching after global placement, with the constraint check of every mode, the floorplan and scan target check and its bad case, equivalence of the stitched netlist with the RTL and the early sign-off run; and the bad inputs of the own checks |
| `make sim` | the twelve bench runs in the four-state simulator |
| `make flow` | synthesis to detailed placement, with placed timing |
| `make gds` | the whole layout: clock trees, routing, ECO, fill, GDS |
| `make signoff` | rebuilds from a clean checkout to GDS, runs the whole sign-off and the project's own checks |
| `make cases` | writes the bench's case files again from the model |

A stage runs again when the content of its inputs changes.
