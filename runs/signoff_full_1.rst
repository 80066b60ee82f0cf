First full sign-off run
=======================

The whole sign-off configuration ran once on the routed database and GDS of
routing_2, with the extra DRC rules left out. It was stopped after 39 minutes
while LVS was still extracting the GDS, because the RTL had changed and the
layout had to be rebuilt. Every other check had reported::

  PASS  slack        72 of 72 items passed, 211 s
  PASS  power        5 of 5 items passed, 490 s
  PASS  ir           2 of 2 items passed, 714 s
  PASS  equiv        6 of 6 items passed, 163 s
  PASS  rtl          7 of 7 items passed, 764 s
  FAIL  crossings    4 of 6 items passed, 163 s
  FAIL  electrical   13 of 37 items passed, 201 s
  FAIL  clocks       28 of 32 items passed, 335 s
  FAIL  routing      5 of 6 items passed, 694 s
  FAIL  drc          3 of 11 items passed, 1788 s

The other checks that ran (lock, design, size, bench, placement, structure,
antenna, grid, macros, coverage, parasitics, corners, mutants, constrained,
exceptions, sdc, gatesim) passed. LVS, goals and the record did not finish.

=============  ==========================================================  ==================================
Check          Report line                                                 Cause and action
=============  ==========================================================  ==================================
crossings      4506 crossings with no [[crossing]] entry                   entries added to the configuration
electrical     20 pad pins over, u_pad_spi_miso/pad 3.749 ns (at most      10 pF board load beyond the output
               1.2), 1e+04 fF (at most 2095)                               pads' limits, listed as macro pins
clocks         port_skew link_clk 1.136 ns (at most 0.5),                  capture flops clocked apart by
               capture_data[1] at 0.571, mean 1.708                        design, listed as an offset
routing        top_layer: 64 nets above Metal5, core_clk on TopMetal2      port pins on the pads' own pad pins,
                                                                           a pending row with 'tool:'
drc            AFil.g Activ 29.89% (35), GFil.g GatPoly 12.68% (15),       Activ and GatPoly fill added on a
               M2.j Metal2 34.69% (35), M2Fil.h to M5Fil.h windows < 25%   stand-in; metal density pending
=============  ==========================================================  ==================================

The drop at 1.25 times the virus power was 7.85 mV on VDD and 6.67 mV on VSS
(runs/ir_drop.rst). The DRC front-end and back-end rule sets found no marker;
every DRC item that failed was a density rule.
