Fifth full sign-off run
=======================

A clean checkout of commit 3d24f94 in a folder of its own built everything
from synthesis to the GDS with ``make signoff`` (47 minutes on eight threads,
most of it in the metal fill). That first call passed ``--release`` and
``--record`` together, which sign-off refuses::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the whole configuration then ran with ``--record`` alone on that build,
after the checkout had moved to commit 233c002, which changed no file that the
build or the sign-off reads. This is run signoff_full_5, on layout run
routing_5 after the last grid, clock-tree and ECO change. The layout is the
same as the one built in the working tree: every stage's DEF and both
sign-off databases were identical, and the GDS differs only in its date
records. It ended SIGNOFF PASS::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  bench        17 of 17 items passed, 38 s
  PASS  placement    3 of 3 items passed, 39 s
  PASS  structure    7 of 7 items passed, 50 s
  PASS  antenna      1 of 1 items passed, 95 s
  PASS  grid         11 of 11 items passed, 95 s
  PASS  crossings    11 of 11 items passed, 175 s
  PASS  equiv        6 of 6 items passed, 181 s
  PASS  macros       15 of 15 items passed, 190 s
  PASS  parasitics   3 of 3 items passed, 190 s
  PASS  coverage     3 of 3 items passed, 193 s
  PASS  electrical   37 of 37 items passed, 195 s
  PASS  slack        72 of 72 items passed, 201 s
  PASS  corners      18 of 18 items passed, 202 s
  PASS  constrained  33 of 33 items passed, 334 s
  PASS  clocks       26 of 26 items passed, 334 s
  PASS  exceptions   3 of 3 items passed, 334 s
  PASS  sdc          40 of 40 items passed, 334 s
  PASS  gatesim      24 of 24 items passed, 353 s
  PASS  mutants      3 of 3 items passed, 438 s
  PASS  power        5 of 5 items passed, 473 s
  PASS  ir           2 of 2 items passed, 786 s
  PASS  routing      5 of 5 items passed, 821 s
  PASS  rtl          7 of 7 items passed, 842 s
  PASS  drc          3 of 3 items passed, 2012 s
  PASS  lvs          26 of 26 items passed, 2721 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ascolite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The drc check noted 1,282 Pad.fR markers where a bond pad meets its I/O cell
(the kit's I/O cells have less than the 7 um of exit metal that the bond pad
asks for) and did not count them. No other marker was found. The density
rules passed on the second fill pass, and the seal ring and the die outline
passed with the bond pads in place (die_area_um2 9,394,225, the outline of
the RTL freeze).

Worst paths
-----------

The worst path of each mode at the slow and fast corners, from the sign-off's
timing reports. func and mbist share their worst paths, since BIST changes
only the SRAM ports' sources.

========  ======  =====  =======  ==================================  ==================================  ====================================
Mode      Corner  Check  Slack    Start point                         End point                           What limits it
========  ======  =====  =======  ==================================  ==================================  ====================================
func      slow    setup  +0.873   u_counter_bank2.stage2[16]          u_frame_timer.closing_flags[2]      a bank's 16-bit saturating count and
                                                                                                          its saturation flag into the frame
                                                                                                          flags, about 28 cells
func      slow    hold   +0.364   u_lane0.u_collar.macro_data[9]      u_lane0.u_mem (A_BIST_DIN[9])       the SRAM's hold time
func      fast    setup  +4.164   u_out_tx.beat_data[10]              out_data[10]                        the 4.0 ns output budget to out_clk
func      fast    hold   +0.120   u_counter_bank1.retired_data[46]    u_bank1.u_mem                       the SRAM's hold time, 0.382 ns
mbist     both    both   as func  as func                             as func
shift     slow    setup  +17.054  scan_lockup_0_0                     u_spi_slave.command[4]              half a 40 ns period after a lockup
                                                                                                          latch
shift     fast    hold   +0.120   u_counter_bank1.retired_data[46]    u_bank1.u_mem                       the SRAM's hold time
capture   slow    setup  +2.995   core_clk (source)                   out_clk                             the forwarded clock's output budget
capture   fast    hold   +0.120   u_counter_bank1.retired_data[46]    u_bank1.u_mem                       the SRAM's hold time
========  ======  =====  =======  ==================================  ==================================  ====================================

The shift and capture hold paths at the slow corner are those of func
(+0.364 ns). Hold is the same as the sign-off's timing of the database
before the grid ECO (+0.120 ns, build/signoff/slack_before) and above the
0.1 ns margin that the ECO stage keeps. Setup was +0.889 ns there, so the
wider straps over the routed cells took 16 ps.

Figures
-------

=====================================  ===============  ===============
Figure                                 signoff_full_3   signoff_full_5
=====================================  ===============  ===============
Setup slack, worst mode and corner     +0.672 ns        +0.873 ns
Hold slack, worst mode and corner      +0.063 ns        +0.120 ns
Cells from synthesis (sign-off count)  56,552           57,415
Placed cells                           67,977           69,584
Power of the virus run                 165.8 mW         161.3 mW
Worst drop at virus power (VDD)        8.03 mV          6.70 mV
Worst drop at 1.25 times, VDD and VSS  10.04, 8.50 mV   8.37, 6.47 mV
Lines and branches covered             99.1, 98.4%      99.1, 98.4%
Mutants caught, all and control        90, 95%          90, 95%
Signal wire on TopMetal1, TopMetal2    not measured     0, 0 um
=====================================  ===============  ===============

The virus run's power window moved to 70,129 to 95,129 ns when the run was
given its load figures, and its stimulus now toggles 76% of the lane pins;
the power is 4.5 mW lower. ``runs/signoff.csv`` holds the
27 figures of this run.

Metal fill and timing
---------------------

Extraction reads the database, which holds no fill, so ``make fill-timing``
bounds the fill's effect. It found the closest fill 0.42 um from a signal
wire, and 2,644 mm of wire edge facing fill within 2 um (587 to 714 mm on
each of Metal2 to Metal5). Every such edge was given twice the parallel-plate
capacitance to grounded fill, on every net, in copies of this run's
parasitics, and each mode was timed at both corners with and without it in
the project's own timing run, which reads the same parasitics and
constraints::

  mode corner setup_plain setup_fill hold_plain hold_fill
  func slow 0.5993       0.2853       0.3387       0.3471
  func fast 4.1476       4.0746       0.1024       0.0966
  shift slow 17.0224       16.9356       0.3387       0.3471
  shift fast 18.2852       18.2515       0.1024       0.0967
  capture slow 2.9769       2.7571       0.3387       0.3471
  capture fast 6.7847       6.6998       0.1024       0.0966

The bound takes 0.314 ns of setup at the slow corner and 0.006 ns of hold at
the fast one (mbist as func). That is not small beside the setup slack, so the
figures are applied to the sign-off's slack: +0.873 - 0.314 = +0.559 ns of
setup and +0.120 - 0.006 = +0.114 ns of hold remain, both met and hold above
its 0.1 ns margin. The own timing run reads setup 0.27 ns lower than sign-off
(+0.599 against +0.873 ns), so only the differences are used. The bound counts
fill as grounded and doubles the plate term for the fringe, which overstates
floating fill.

Checks run once on the final GDS
--------------------------------

* The kit's extra DRC rules (``make drc-extra``, a copy of the configuration
  with extra_rules set) on the GDS of routing_5 built in the working tree,
  which is the same layout: ``PASS drc 3 of 3 items passed, 5108 s``, with the
  same 1,282 Pad.fR markers noted and not counted.
* The stricter antenna deck (``make antenna-strict``), a run-time copy of
  the kit's deck that counts only diodes as protection, on the same GDS: 0
  markers, 3,394 s on one core.
* The project's own checks (``make checks``) on routing_5: scan shift through
  the eight chains, no unknown output after reset, TopMetal2 spacing on the
  grid and on the filled GDS, targets, routed layers, scan enable, the virus
  SRAM rates, and every bad input; all passed.

Not covered: the drop of the I/O rails and the pads' own current; current
density; the process monitor's power beyond its Liberty view, so power and
drop are estimates; the SRAMs' fast views are at -55 C against -40 C for the
cells.
