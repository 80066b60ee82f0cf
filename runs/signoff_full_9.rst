Sign-off run signoff_full_9
===========================

Sign-off run signoff_full_9 judged layout run routing_9 inside ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit b6abd94. It ended
SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels and faults not
applicable, in 50.6 minutes; the project's own checks then passed, and the
command ended with exit status 0. Its figures are in ``runs/signoff.csv``.

====================================  ======================  ======================
Figure                                signoff_full_8          signoff_full_9
====================================  ======================  ======================
worst setup, every mode and corner    +0.948 ns               +0.947 ns
worst hold                            +0.125 ns               +0.129 ns
power of the virus run                147.1 mW (56.5 pads)    123.2 mW (59.9 pads)
clock, sequential, combinational      13.7, 40.8, 6.9 mW      9.3, 19.5, 5.3 mW
SRAMs (macro power)                   29.2 mW                 29.2 mW
static drop at 1.25 x virus power     0.809% VDD, 0.494% VSS  0.578% VDD, 0.369% VSS
cells, synthesis                      57,773                  43,367
cell area                             1,233,533 um2           1,148,586 um2
wire length                           4,511,290 um            4,268,965 um
mutants caught, all and control       27 of 30, 19 of 20      27 of 30, 17 of 20
coverage, lines and branches          99.1%, 98.4%            99.1%, 97.2%
====================================  ======================  ======================

The worst setup path runs in the func and mbist modes at the slow corner.
Sign-off reads the drop at the virus power against a limit of 1.6%, the
specification's 2% scaled by 1.25: 0.462% (5.55 mV) on VDD beside a gated
branch's clock buffer (clkbuf_4_7__f__00598_, 1212, 1452 um) and 0.295%
(3.54 mV) on VSS, which is 0.578% (6.93 mV) and 0.369% (4.43 mV) at 1.25
times the virus power. The equivalence
check notes that 34 of 33,790 compare points rest on 20,000 random cycles
rather than a proof (u_counter_bank3.g_queue[7].slot_q[1], u_estimator.scaled
and others behind gates); it passes. The six surviving mutants are listed in
the verification document.

The project's own checks on the same build passed: scan shift through the
eight chains (1,307 to 1,308 flops), no unknown output after reset, the
TopMetal2 spacing, the targets, the bus at the receiver's levels, current
density (worst 0.318 of the limit on VDD, 0.284 on VSS), the transistor-level
bounce (0.383 V on a quiet output at 3 nH, fast), the routed layers, the scan
enable, the SRAM access rates of the virus run, and every bad input.
