Sign-off run signoff_full_11
============================

Sign-off run signoff_full_11 judged layout run routing_11 inside ``make
signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit c7e5ffb. It
ended SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels, faults
and record not applicable (the record check wrote 27 figures to
``runs/signoff.csv``), in 56.2 minutes, with both decks running beside it;
the project's own checks then passed in 15.8 minutes, and the command ended
with exit status 0 after 134.7 minutes::

  PASS  slack        72 of 72 items passed, 324 s
  PASS  mutants      3 of 3 items passed, 911 s
  PASS  ir           2 of 2 items passed, 1134 s
  PASS  drc          3 of 3 items passed, 2742 s
  PASS  lvs          27 of 27 items passed, 3359 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS ascolite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================================  ======================  ======================
Figure                                signoff_full_10         signoff_full_11
====================================  ======================  ======================
worst setup, every mode and corner    +0.521 ns               +0.823 ns
worst hold                            +0.133 ns               +0.122 ns
power of the virus run                122.4 mW (59.9 pads)    122.5 mW (59.9 pads)
clock, sequential, combinational      8.7, 19.5, 5.0 mW       8.7, 19.5, 5.1 mW
SRAMs (macro power)                   29.2 mW                 29.2 mW
static drop at 1.25 x virus power     0.518% VDD, 0.394% VSS  0.520% VDD, 0.395% VSS
cells, synthesis                      43,410                  43,410
cell area                             1,139,503 um2           1,139,020 um2
wire length                           4,175,490 um            4,184,479 um
mutants caught, all and control       27 of 30, 17 of 20      27 of 30, 18 of 20
coverage, lines and branches          99.1%, 97.2%            99.1%, 97.2%
====================================  ======================  ======================

The worst setup path is still the one from u_counter_bank2.stage2[18] to
u_frame_timer.closing_flags[2] in func and mbist at slow (run record
routing_11, Worst setup path). The worst hold, +0.122 ns, is in shift and
capture at fast, from u_window.g_entry[3].crystal_q[0] into
u_pair_gen.g_queue[1].slot_q[89]. Sign-off reads the drop at the virus power
against its limit of 1.6%: 0.416% (5.00 mV) on VDD at
u_window.g_entry[14].crystal_q[7] and 0.316% (3.79 mV) on VSS beside
clkbuf_6_1_0_u_pad_core_clk_p2c, which is 0.520% and 0.395% at 1.25 times
the virus power. The drc check counted no marker and noted 1,231 Pad.fR
markers where a bond pad meets its I/O cell. The mutants check caught mutant
108 with the counters run; its five survivors (1, 19, 24, 96, 109) are those
of signoff_full_10 but for 108, and the verification document gives each
one's reason. Equivalence proved every output, register and macro input of
the layout against the synthesized netlist with scan_en and test_mode at 0,
with no point left to random simulation.

The project's own checks on the same build, at commit c7e5ffb, passed: scan
shift through the eight chains (1,307 to 1,308 flops), no unknown output
after reset, the TopMetal2 spacing, the targets (53.01% at the floorplan,
core skew 0.261 ns, lane capture 0.578 ns, merge latency 5 cycles), the bus
at the receiver's levels with the push-out (+0.351 ns setup at slow,
+0.214 ns hold at fast), current density (worst 0.335 of the limit on VDD,
0.399 on VSS, signal nets at most 81.8 uA against 0.36 mA), the routed
layers (56,939 signal nets on Metal5 and below), the scan enable (10,458
chain flops, 96 spare flops tied low), the SRAM access rates of the virus
run, and every bad input. The bounce and lane-input checks of that commit
still used the worst pair's decks (0.383 V on a quiet output at 3 nH, fast;
lane margins at least 0.137 V); the ring deck came with commit f090eec and
ran in release run release_6. The report folder was emptied by the release
run on the same build; a copy was kept outside the build for the post
steps.
