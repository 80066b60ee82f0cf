Sign-off run signoff_full_12
============================

Sign-off run signoff_full_12 judged layout run routing_12 inside ``make
signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 3fb7ee8. It
ended SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels, faults
and record not applicable (the record check wrote 27 figures to
``runs/signoff.csv``), in 52.3 minutes, with both decks and the power loads
running beside it::

  PASS  slack        72 of 72 items passed, 246 s
  PASS  mutants      3 of 3 items passed, 865 s
  PASS  ir           2 of 2 items passed, 1067 s
  PASS  drc          3 of 3 items passed, 2637 s
  PASS  lvs          27 of 27 items passed, 3129 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS ascolite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================================  ======================  ======================
Figure                                signoff_full_11         signoff_full_12
====================================  ======================  ======================
worst setup, every mode and corner    +0.823 ns               +0.615 ns
worst hold                            +0.122 ns               +0.133 ns
power of the virus run                122.5 mW (59.9 pads)    122.3 mW (59.9 pads)
clock, sequential, combinational      8.7, 19.5, 5.1 mW       8.7, 19.5, 4.9 mW
SRAMs (macro power)                   29.2 mW                 29.2 mW
static drop at 1.25 x virus power     0.520% VDD, 0.395% VSS  0.516% VDD, 0.395% VSS
cells, synthesis                      43,410                  43,410
cell area                             1,139,020 um2           1,133,735 um2
wire length                           4,184,479 um            4,177,049 um
mutants caught, all and control       27 of 30, 18 of 20      27 of 30, 18 of 20
coverage, lines and branches          99.1%, 97.2%            99.1%, 97.2%
====================================  ======================  ======================

The worst setup path runs from u_pair_gen.queue_head[1] to
u_pair_gen.pair_record[37] in func and mbist at slow (run record
routing_12, Timing, power and supplies); counter bank 2's path to the frame
timer, the worst in signoff_full_11, is at +0.698 ns. The worst hold,
+0.133 ns, is in shift and capture at fast, from
u_window.g_entry[3].crystal_q[0] into u_pair_gen.g_queue[1].slot_q[89]
(+0.135 ns in func and mbist, u_window.stage3_ts[25] to match_ts[25]).
Sign-off reads the drop at the virus power against its limit of 1.6%:
0.413% (4.96 mV) on VDD at u_window.g_entry[14].crystal_q[1] and 0.316%
(3.79 mV) on VSS beside clkbuf_6_1_0_u_pad_core_clk_p2c, which is 0.516% and
0.395% at 1.25 times the virus power. The drc check counted no marker and
noted 1,231 Pad.fR markers where a bond pad meets its I/O cell. The mutants
check caught 27 of 30 and 18 of 20 control mutants; the survivors are
signoff_full_11's (1, 19, 24, 96, 109), whose reasons the verification
document gives. Equivalence proved every output, register and macro input
of the layout against the synthesized netlist with scan_en and test_mode at
0. The rtl check, which compares the RTL with the synthesized netlist, left
33 of 33,790 compare points (u_estimator.scaled[10] and 32 more) on 20,000
random cycles, as it did in signoff_full_11.

The project's own checks on the same build, at commit 3fb7ee8, passed in
36.2 minutes, and the command ended with exit status 0 after 144.7 minutes:
scan shift through the eight chains (1,307 to 1,308 flops), no unknown
output after reset, the TopMetal2 spacing, the targets (53.01% at the
floorplan, core skew 0.262 ns, lane capture 0.579 ns, merge latency 5
cycles), the bus at the receiver's levels with the push-out (+0.328 ns setup
at slow, +0.239 ns hold at fast), current density (worst 0.298 of the limit
on VDD, 0.397 on VSS, signal nets at most 80.2 uA against 0.36 mA), the
bounce on the pad ring deck of the final DEF (quiet low output 0.182 V at
3 nH, fast; within the margin to 6 nH, the end of the sweep), the lane inputs
on the same deck (at least 0.153 V with grounds apart and 0.137 V with a 1 nH
shared plane, slow), the routed layers (56,884 signal nets on Metal5 and
below), the scan enable (10,458 chain flops, 96 spare flops tied low), the
SRAM access rates of the virus run (banks 0.728 to 0.754 per cycle), and
every bad input. The report folder was emptied by the release run on the
same build; a copy was kept outside the build for the post steps.
