Current density of routing_7
============================

The supply grid and the signal nets of layout run routing_7 were judged for
current density on the data of sign-off run signoff_full_7 with
``make check-em SIGNOFF_DIR=<signoff_full_7> FLOW_DIR=<routing_7 flow>``
(report ``em.txt``). The check took 3 min 47 s, of which 34 s read the supply
shapes from ``layout/final.odb`` in OpenROAD. Verdict: PASS on both rails and
in every signal group, with the worst segment at 0.48 of its limit.

Limits and load
---------------

The limits are those of the SG13G2 Process Specification, section 2.15
(Maximum Current Densities), which hold for 11 years at 105 C (appendix A.v).
Vias are rated per cut (mA/Via) there, so the per-um2 reading that the LEF
keyword suggests is not used. Below 0.36 um on Metal1 and 0.3 um on Metal2 to
Metal5 the specification gives a fixed current (0.36 and 0.6 mA). The kit
gives no figure at 125 C, the specification's timing corner, and no
derating rule. The worst ratio of 0.48 leaves room for a derating of the
limits by up to a factor of two.

The drop analysis of signoff_full_7 solved each rail at 1.0 times the virus
power (its ``VDD.log`` gives a worst drop of 6.91 mV, ``VSS.log`` 4.81 mV). The
solve is linear, so every current was multiplied by 1.25, which gives the
8.64 mV and 6.01 mV of the specification's drop limit.

Supply grid
-----------

Every resistor of the solve (818,441 on VDD, 921,710 on VSS) was matched to
the special wires, followpins, rings, straps and pin shapes of the pads,
SRAMs and cells on its layer. A wire resistor is given the width of the
merged metal that runs along it, and a via the current of every resistor that
ends in it divided by its cuts. 173 via resistors on VDD and 137 on VSS end up
to 5 um outside their via, where the solver moved the node onto the strap,
and were given the nearest via. No resistor was left unmatched.

Worst items at 1.25 times the virus power:

==== ========= ============== ======== ================= ======= =====
Rail Layer     Location (um)  Current  Width or cuts     Limit   Ratio
==== ========= ============== ======== ================= ======= =====
VDD  Metal1    357.8, 763.6   0.195 mA 0.44 um followpin 0.44 mA 0.443
VDD  Via1      470.2, 824.0   0.101 mA 10 cuts           4.0 mA  0.025
VDD  Metal3    2756.0, 2443.3 4.34 mA  18 um pad rail    36 mA   0.121
VDD  Metal4    2777.1, 2443.3 3.82 mA  15.8 um pad rail  31.6 mA 0.121
VDD  Metal5    2776.0, 2443.3 4.34 mA  18 um pad rail    36 mA   0.121
VDD  TopVia1   470.2, 696.8   0.476 mA 4 cuts            5.6 mA  0.085
VDD  TopMetal1 291.9, 2704.7  1.50 mA  1 um filler pin   15 mA   0.100
VDD  TopVia2   470.2, 591.8   1.84 mA  4 cuts            40 mA   0.046
VDD  TopMetal2 355.2, 591.8   3.71 mA  4 um strap        64 mA   0.058
VSS  Metal1    2689.0, 2264.2 0.211 mA 0.44 um followpin 0.44 mA 0.480
VSS  Via1      2699.2, 2264.2 0.211 mA 24 cuts           9.6 mA  0.022
VSS  Metal3    289.0, 1746.5  3.21 mA  18 um pad rail    36 mA   0.089
VSS  TopVia1   410.2, 546.8   0.451 mA 4 cuts            5.6 mA  0.081
VSS  TopMetal1 2758.9, 2360.8 2.90 mA  2 um filler pin   30 mA   0.097
VSS  TopVia2   410.2, 531.8   1.48 mA  4 cuts            40 mA   0.037
VSS  TopMetal2 375.2, 531.8   3.17 mA  4 um strap        64 mA   0.050
==== ========= ============== ======== ================= ======= =====

Metal2 reaches 0.034 (inside the Via1 stacks), and Via2 to Via4 carry the
same current as Via1. The followpins are the most loaded shapes of the grid,
at the first segment beside a strap.

The SRAM supply pins (VDD!, VDDARRAY! and VSS! on Metal4) are fed from the
Metal5 stripes through four-cut TopVia1 arrays. Their worst item is 0.476 mA
(ratio 0.085) at u_bank0.u_mem, and the Metal4 pins themselves carry at most
0.463 mA in 2.81 um (ratio 0.082). At the core supply pads the most loaded
shapes are the pad ring rails next to the east pad u_pad_vdd_19 (ratio 0.121)
and the west pad u_pad_vss_6 (0.089).

Signal nets
-----------

Every signal net of the sign-off parasitics (71,586) was judged at both
corners (slow SPEF at 1.08 V, fast SPEF at 1.32 V, with Liberty pin
capacitance of the same corner), and the larger current was kept. The current
is the rectified average C*V*D, with D the transitions per second of the
driver pin in the virus run (every net had one). A clock net thus carries
2*C*V*f. This counts the charge of both edges as if it moved in one
direction, which is above the net DC current of a wire that charges and
discharges its load, so it is on the safe side of the kit's DC limit. The
virus run holds scan_en still, so the scan_en tree was taken at one transition
per core cycle.

The limit is 0.36 mA, the current of the narrowest Metal1 segment and below
one Via1 cut (0.4 mA). No signal wire lies above Metal5, so every segment
and driver via of a net is allowed at least this much.

================== ====== ============================================ ======= =====
Group              Nets   Worst net                                    Current Ratio
================== ====== ============================================ ======= =====
clock              1,685  clknet_4_0_0_u_pad_core_clk_p2c              60.7 uA 0.169
output pad drivers 20     clknet_leaf_252_u_pad_core_clk_p2c (out_clk) 23.7 uA 0.066
scan_en tree       2,341  scan_enable_net_3_2                          53.4 uA 0.148
window             2,132  highest fanout 8                             5.0 uA  0.014
counter banks      3,398  highest fanout 8                             2.9 uA  0.008
other              62,010 net3538                                      18.4 uA 0.051
================== ====== ============================================ ======= =====

Not judged
----------

- The path inside each core supply pad from its bond-pad pin to its ring
  rails is not part of the solve. The pin itself is 70 um wide on Metal2 to
  TopMetal2, which allows at least 140 mA against about 16 mA per pad.
- Current sharing among the cuts of one via array is taken as even.
- The I/O rails (IOVDD, IOVSS) and the pads' own drive current were not
  solved and are not judged.
- Signal segments are judged against the narrowest width any signal wire
  may have, not against their drawn width and cut count.
- The limits hold at 105 C. No derating to 125 C was applied, because the
  kit states none.
