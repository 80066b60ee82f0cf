Sign-off run signoff_full_10
============================

Sign-off run signoff_full_10 judged layout run routing_10 inside ``make
signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit a35ad11. It
ended SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels, faults
and record not applicable (the record check wrote 27 figures to
``runs/signoff.csv``), in 63.2 minutes, with the decks running beside it;
the project's own checks then passed, and the command ended with exit
status 0 after 136.1 minutes::

  PASS  slack        72 of 72 items passed, 272 s
  PASS  ir           2 of 2 items passed, 1263 s
  PASS  drc          3 of 3 items passed, 3195 s
  PASS  lvs          27 of 27 items passed, 3779 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS ascolite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================================  ======================  ======================
Figure                                signoff_full_9          signoff_full_10
====================================  ======================  ======================
worst setup, every mode and corner    +0.947 ns               +0.521 ns
worst hold                            +0.129 ns               +0.133 ns
power of the virus run                123.2 mW (59.9 pads)    122.4 mW (59.9 pads)
clock, sequential, combinational      9.3, 19.5, 5.3 mW       8.7, 19.5, 5.0 mW
SRAMs (macro power)                   29.2 mW                 29.2 mW
static drop at 1.25 x virus power     0.578% VDD, 0.369% VSS  0.518% VDD, 0.394% VSS
cells, synthesis                      43,367                  43,410
cell area                             1,148,586 um2           1,139,503 um2
core area                             5,303,854 um2           5,096,441 um2
die area                              9,394,225 um2           9,114,361 um2
wire length                           4,268,965 um            4,175,490 um
mutants caught, all and control       27 of 30, 17 of 20      27 of 30, 17 of 20
====================================  ======================  ======================

The worst setup path runs in the func and mbist modes at the slow corner,
from u_counter_bank2.stage2[18] to u_frame_timer.closing_flags[2]. Sign-off
reads the drop at the virus power against a limit of 1.6%, the
specification's 2% scaled by 1.25: 0.414% (4.97 mV) on VDD at
u_window.g_entry[14].crystal_q[7] (1115, 1806 um) and 0.315% (3.78 mV) on
VSS beside a core clock buffer (clkbuf_6_1_0_u_pad_core_clk_p2c, 1802,
1357 um), which is 0.518% (6.22 mV) and 0.394% (4.73 mV) at 1.25 times the
virus power. The drc check counted no marker and noted 1,231 Pad.fR markers
where a bond pad meets its I/O cell. The six surviving mutants are those of
signoff_full_9 and are listed in the verification document.

The project's own checks on the same build passed: scan shift through the
eight chains, no unknown output after reset, the TopMetal2 spacing, the
targets (53.01% at the floorplan, core skew 0.261 ns, lane capture 0.578 ns,
merge latency 5 cycles), the bus at the receiver's levels (+0.761 ns setup
at slow, +0.173 ns hold at fast, without the push-out), current density
(worst 0.336 of the limit on VDD, 0.398 on VSS), the transistor-level bounce
(0.383 V on a quiet output at 3 nH, fast), the routed layers (56,814 signal
nets on Metal5 and below), the scan enable, the SRAM access rates of the
virus run, and every bad input. The report folder was emptied by the release
run on the same build, whose figures are the same (run record Release run
of release 1.4).
