Seventh full sign-off run
=========================

A clean checkout of commit d3f155d in a folder of its own, with ``build/`` a
link to an empty folder, built everything from synthesis to the GDS with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (85.3 minutes in all). This
is run signoff_full_7, on layout run routing_7, and it is the record of
release 1.1. The sign-off ended SIGNOFF PASS::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  placement    3 of 3 items passed, 37 s
  PASS  bench        17 of 17 items passed, 38 s
  PASS  structure    7 of 7 items passed, 45 s
  PASS  antenna      1 of 1 items passed, 75 s
  PASS  grid         11 of 11 items passed, 120 s
  PASS  crossings    13 of 13 items passed, 173 s
  PASS  coverage     3 of 3 items passed, 173 s
  PASS  equiv        6 of 6 items passed, 184 s
  PASS  parasitics   3 of 3 items passed, 184 s
  PASS  electrical   37 of 37 items passed, 188 s
  PASS  slack        72 of 72 items passed, 197 s
  PASS  corners      18 of 18 items passed, 198 s
  PASS  macros       15 of 15 items passed, 204 s
  PASS  mutants      3 of 3 items passed, 328 s
  PASS  constrained  33 of 33 items passed, 329 s
  PASS  clocks       26 of 26 items passed, 329 s
  PASS  sdc          40 of 40 items passed, 331 s
  PASS  exceptions   3 of 3 items passed, 332 s
  PASS  gatesim      24 of 24 items passed, 355 s
  PASS  power        5 of 5 items passed, 468 s
  PASS  rtl          7 of 7 items passed, 804 s
  PASS  ir           2 of 2 items passed, 824 s
  PASS  routing      5 of 5 items passed, 1276 s
  PASS  drc          3 of 3 items passed, 2121 s
  PASS  lvs          26 of 26 items passed, 2606 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ascolite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks, which ``make signoff`` runs after the sign-off,
failed in that run: the scan shift check counted the 96 spare flops with the
chain flops and stopped before simulating (10,554 scan flops in the netlist
against 10,458 in the chains), and the scan-enable proof would have failed the
spare flops, whose SCE is tied low. Both scripts were corrected (commits
33e3f3f and 45ea558); on the same build every own check then passed, in the
release run and before it on the build of routing_6. The first ``make
signoff`` therefore ended with exit status 2, and the layout and the
sign-off figures are those of that run.

The drc check did not count 1,282 Pad.fR markers where a bond pad meets its
I/O cell, as in earlier runs. The density rules passed with the fill spacing
chosen per metal. LVS passed with the 67,447 decap cells, the 672 spare cells
and their 240 tie cells in the layout, and equivalence passed with the spare
cells in the netlist.

Figures
-------

======================================  ============================================
Figure                                  Value
======================================  ============================================
setup slack, worst mode and corner      +0.800 ns (func and mbist, slow)
hold slack, worst mode and corner       +0.117 ns (every mode, fast)
setup slack, shift and capture at slow  +17.932 ns, +2.394 ns
static drop at virus power              6.91 mV (0.576%) VDD, 4.81 mV (0.401%) VSS
power of the virus run                  163.1 mW (72.1 mW in the pads, 29.2 mW in
                                        the macros, 13.8 mW in the clock trees)
cells                                   57,415 synthesized, 71,838 placed
cell area                               1,244,141 um2 (55.9% of the rows)
wire length                             4,787,903 um, none on TopMetal1 or TopMetal2
coverage                                99.1% lines, 98.4% branches
mutants                                 90% of 30, 95% of 20 control
======================================  ============================================

Routing_6, the same flow at a hold margin of 0.11 ns (commit e9ae948, run
signoff_full_6, also SIGNOFF PASS with 29 checks), read hold at +0.082 ns and
setup at +0.767 ns, which set the flow's margin of 0.15 ns.

Timing in both timers
---------------------

``make timer-compare`` timed every mode at every corner in the project's own
timer, with the netlist, parasitics and constraints of signoff_full_7 and the
kit's Liberty, and read the worst setup and hold path of each from the
sign-off's reports. All 24 paths are the same in both timers, with the same
slack to 0.1 ps. The last column is the flow's own routed figure (ECO stage,
its own extraction) minus sign-off's; the flow has no typical corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Worst path in both timers
     - Own - sign-off (ps)
     - Flow - sign-off (ps)
   * - func
     - slow
     - setup
     - 0.7997
     - ``u_window.arrival_ts[41]$_DFFE_PP_`` -> ``u_window.stage2_far[10]$_DFFE_PP_``
     - +0.0
     - +15.3
   * - func
     - slow
     - hold
     - 0.3287
     - ``u_lane1.u_collar.macro_data[6]$_DFF_P_`` -> ``u_lane1.u_mem``
     - +0.0
     - -8.7
   * - func
     - typ
     - setup
     - 3.3479
     - ``u_out_tx.beat_data[7]$_DFF_PN0_`` -> ``out_data[7]``
     - +0.0
     - none
   * - func
     - typ
     - hold
     - 0.2123
     - ``u_lane1.u_collar.macro_data[6]$_DFF_P_`` -> ``u_lane1.u_mem``
     - +0.0
     - none
   * - func
     - fast
     - setup
     - 4.2023
     - ``u_out_tx.beat_data[5]$_DFF_PN0_`` -> ``out_data[5]``
     - +0.0
     - -72.3
   * - func
     - fast
     - hold
     - 0.1167
     - ``u_lane_rx1.assembly[6]$_DFF_P_`` -> ``u_lane1.u_mem``
     - +0.0
     - +33.3
   * - mbist
     - slow
     - setup
     - 0.7997
     - ``u_window.arrival_ts[41]$_DFFE_PP_`` -> ``u_window.stage2_far[10]$_DFFE_PP_``
     - +0.0
     - +15.3
   * - mbist
     - slow
     - hold
     - 0.3287
     - ``u_lane1.u_collar.macro_data[6]$_DFF_P_`` -> ``u_lane1.u_mem``
     - +0.0
     - -8.7
   * - mbist
     - typ
     - setup
     - 3.3479
     - ``u_out_tx.beat_data[7]$_DFF_PN0_`` -> ``out_data[7]``
     - +0.0
     - none
   * - mbist
     - typ
     - hold
     - 0.2123
     - ``u_lane1.u_collar.macro_data[6]$_DFF_P_`` -> ``u_lane1.u_mem``
     - +0.0
     - none
   * - mbist
     - fast
     - setup
     - 4.2023
     - ``u_out_tx.beat_data[5]$_DFF_PN0_`` -> ``out_data[5]``
     - +0.0
     - -72.3
   * - mbist
     - fast
     - hold
     - 0.1167
     - ``u_lane_rx1.assembly[6]$_DFF_P_`` -> ``u_lane1.u_mem``
     - +0.0
     - +33.3
   * - shift
     - slow
     - setup
     - 17.9317
     - ``u_bank2.u_collar.expect_stage[1]$_DFF_P_`` -> ``out_data[2]``
     - +0.0
     - +28.3
   * - shift
     - slow
     - hold
     - 0.3287
     - ``u_lane1.u_collar.macro_data[6]$_DFF_P_`` -> ``u_lane1.u_mem``
     - +0.0
     - -8.7
   * - shift
     - typ
     - setup
     - 18.4218
     - ``scan_lockup_0_0`` -> ``u_spi_slave.bit_count[2]$_DFFE_PN0P_``
     - +0.0
     - none
   * - shift
     - typ
     - hold
     - 0.2123
     - ``u_lane1.u_collar.macro_data[6]$_DFF_P_`` -> ``u_lane1.u_mem``
     - +0.0
     - none
   * - shift
     - fast
     - setup
     - 18.7092
     - ``scan_lockup_0_0`` -> ``u_spi_slave.bit_count[2]$_DFFE_PN0P_``
     - +0.0
     - -3.2
   * - shift
     - fast
     - hold
     - 0.1167
     - ``u_lane_rx1.assembly[6]$_DFF_P_`` -> ``u_lane1.u_mem``
     - +0.0
     - +33.3
   * - capture
     - slow
     - setup
     - 2.3937
     - ``core_clk`` -> ``out_clk``
     - +0.0
     - -23.7
   * - capture
     - slow
     - hold
     - 0.3287
     - ``u_lane1.u_collar.macro_data[6]$_DFF_P_`` -> ``u_lane1.u_mem``
     - +0.0
     - -8.7
   * - capture
     - typ
     - setup
     - 5.1968
     - ``core_clk`` -> ``out_clk``
     - +0.0
     - none
   * - capture
     - typ
     - hold
     - 0.2123
     - ``u_lane1.u_collar.macro_data[6]$_DFF_P_`` -> ``u_lane1.u_mem``
     - +0.0
     - none
   * - capture
     - fast
     - setup
     - 6.5593
     - ``core_clk`` -> ``out_clk``
     - +0.0
     - -31.3
   * - capture
     - fast
     - hold
     - 0.1167
     - ``u_lane_rx1.assembly[6]$_DFF_P_`` -> ``u_lane1.u_mem``
     - +0.0
     - +33.3

The flow reads slow setup up to 28 ps better than sign-off (15 ps in func and
mbist) and capture setup 24 ps worse, and at the fast corner it reads hold
33 ps better and setup 3 to 72 ps worse. Its extraction uses nominal
capacitance at both corners, where sign-off takes 1.12 and 0.88 times it, so
the flow errs towards a slower fast corner, which makes its fast hold
optimistic; the flow's hold margin of 0.15 ns allows for that.

Fill bound
----------

``make fill-timing`` gave every net that faces metal fill within 2 um twice
the plate capacitance to grounded fill, in copies of the sign-off's slow and
fast parasitics, and timed every mode at both corners with and without it
(times in ns). The closest fill to a signal wire is 0.43 um, on Metal2.

=======  ======  ===========  ==========  ==========  =========
Mode     Corner  Setup plain  Setup fill  Hold plain  Hold fill
=======  ======  ===========  ==========  ==========  =========
func     slow    0.7997       0.5381      0.3287      0.3529
func     fast    4.2023       4.0853      0.1167      0.1391
mbist    slow    0.7997       0.5381      0.3287      0.3529
mbist    fast    4.2023       4.0853      0.1167      0.1391
shift    slow    17.9317      17.3630     0.3287      0.2836
shift    fast    18.7092      18.7085     0.1167      0.1245
capture  slow    2.3937       2.2359      0.3287      0.2836
capture  fast    6.5593       6.5033      0.1167      0.1245
=======  ======  ===========  ==========  ==========  =========

The bound takes 0.262 ns of setup at worst (0.314 ns in routing_5, where all
fill stood 0.42 um from the wires), and hold stays at 0.1245 ns or more with
it, above the 0.1 ns wanted at the fast corner.

Post steps and what was not run
-------------------------------

The hot-spot log, the drop maps, the pictures, the timer comparison, the decap
estimate, the fill bound and the hand-off views were made in a second clean
checkout of commit 3675d55 that shares the build. Its fresh file dates made
make run the drop analysis before the grid ECO and the grid ECO stage again,
since those rules then hung on script dates; the hot-spot list came out with
the same checksum and the final DEF with the same contents as the one that
sign-off read, apart from the order of one group's members. The same cause
started the Metal2 fill pass again under ``make fill-timing``; it was stopped
before it wrote anything, and the bound was then taken with the GDS marked
as up to date (``-o``). Commit cfd0721 makes those rules hang on content
signatures. The kit's extra DRC rules and the stricter antenna deck were not
run on routing_7.
