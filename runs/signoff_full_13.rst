Sign-off run signoff_full_13
============================

Sign-off run signoff_full_13 judged layout run routing_13 inside ``make
signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 2e630fc. It
ended SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels, faults
and record not applicable (the record check wrote 29 figures to
``runs/signoff.csv``), in 67.8 minutes, with both decks and the power loads
running beside it::

  PASS  bench        17 of 17 items passed, 272 s
  PASS  slack        72 of 72 items passed, 432 s
  PASS  mutants      3 of 3 items passed, 1060 s
  PASS  ir           2 of 2 items passed, 1641 s
  PASS  lvs          27 of 27 items passed, 3336 s
  PASS  drc          3 of 3 items passed, 4059 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS ascolite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================================  ======================  ======================
Figure                                signoff_full_12         signoff_full_13
====================================  ======================  ======================
worst setup, every mode and corner    +0.615 ns               +0.745 ns
worst hold                            +0.133 ns               +0.136 ns
power of the virus run                122.3 mW (59.9 pads)    122.7 mW (59.8 pads)
SRAMs (macro power)                   29.2 mW                 29.5 mW
static drop at the virus power        0.413% VDD, 0.316% VSS  0.485% VDD, 0.372% VSS
cells, synthesis                      43,410                  43,671
cell area                             1,133,735 um2           1,149,150 um2
wire length                           4,177,049 um            4,233,520 um
bench figures of the merge            not measured            2.000 and 1.016 cycles
                                                              an item (one lane, two)
mutants caught, all and control       27 of 30, 18 of 20      27 of 30, 18 of 20
coverage, lines and branches          99.1%, 97.2%            99.2%, 97.2%
====================================  ======================  ======================

The worst setup path, +0.745 ns in func and mbist at slow, runs inside the
frame timer, from u_frame_timer.length_lsb[1] to
u_frame_timer.boundary[39]; pair_gen's queue path, the worst in
signoff_full_12 at +0.615 ns, is no longer the worst. The worst hold,
+0.136 ns, is at fast in every mode, from u_window.stage3_crystal[8] into
u_window.match_crystal[8]; the new offset registers of the window,
stage3_offset into match_offset, come within 0.003 ns of it. Sign-off reads
the drop at the virus power against its limit of 1.6%: 0.485% (5.82 mV) on
VDD and 0.372% (4.46 mV) on VSS, which the hot-spot log gives as 0.606%
(7.27 mV) and 0.464% (5.57 mV) at 1.25 times the virus power.
The drc check counted no marker and noted 1,231 Pad.fR markers where a bond
pad meets its I/O cell. The mutants check caught 27 of 30 and 18 of 20
control mutants; the survivors are signoff_full_12's (1, 19, 24, 96, 109),
whose reasons the verification document gives. Equivalence proved every
output, register and macro input of the layout against the synthesized
netlist with scan_en and test_mode at 0. The rtl check, which compares the
RTL with the synthesized netlist, left 33 of 34,222 compare points
(u_estimator.scaled[10] and 32 more) on 20,000 random cycles, as it left 33
of 33,790 in signoff_full_12.

The bench's twelve runs passed, the five new tests among them: drain in
run workload (2.000 and 1.016 core cycles an item, figures
bench_drain_one_lane_cycles and bench_drain_two_lanes_cycles),
offset_change in run windows, and watchdog_marker, watchdog_late and
watchdog_clear in run r7, whose stale-lane step now holds the merge.

The project's own checks on the same build, at commit 2e630fc, passed in
58.0 minutes, and the command ended with exit status 0 after 189.6 minutes:
scan shift through the eight chains (1,325 to 1,326 flops), no unknown
output after reset, the TopMetal2 spacing, the targets (53.22% at the
floorplan, core skew 0.283 ns, lane capture 0.579 ns, merge output to
output-queue entry 5 cycles over 3,347 uncontended arrivals), the bus at
the receiver's levels with the push-out (+0.376 ns setup at slow, +0.194 ns
hold at fast), current density (worst 0.407 of the limit on VDD, 0.352 on
VSS, signal nets at most 61.1 uA against 0.36 mA), the bounce on the pad
ring deck of the final DEF (quiet low output 0.182 V at 3 nH, fast; within
the margin to 6 nH, the end of the sweep), the lane inputs on the same deck
(at least 0.153 V with grounds apart and 0.137 V with a 1 nH shared plane,
slow), the routed layers (57,049 signal nets on Metal5 and below), the scan
enable (10,602 chain flops, 96 spare flops tied low), the SRAM access rates
of the virus run (banks 0.736 to 0.763 per cycle), and every bad input. The
report folder was emptied by the release run on the same build; a copy was
kept outside the build for the post steps.
