Electrical fixes after the second full run
==========================================

The second full sign-off run, on routing_3, passed every timing item and the
crossings, but electrical failed at the slow corner in all four modes::

  fail slew/func/slow_1p08V_125C: 8 pins over; worst u_clock_mux_spi.u_cell/S 2.588 ns (at most 2.507),
       u_bank3.u_collar.u_clock_gate.u_cell/SCE 2.58 ns (at most 2.507)

All eight pins hang on the test_mode tree. Every mode holds test_mode by case
analysis, so no repair timed that net, and placement had sized its buffers
for fanout alone (sg13g2_buf_1 driving millimetres of wire to the clock gates
and muxes). The ECO stage now walks the buffer tree of each constant input
from its pad and sizes every buffer and inverter below drive 4 up to it, 19
cells here, with incremental routing of their nets.

A check of that ECO showed one more pin over::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_core_clk.u_cell/p2c 1.24 ns (at most 1.2)

The test inputs of the two clock muxes had joined the core_clk pad's output
directly after the tree was built, and their 2.6 mm of wire loaded the pad.
The clock tree stage now joins them behind one buffer at the pad, which also
sharpens the root of the core tree.

The flow ran again from the clock tree stage with both changes, and sign-off
checked the result with ``--only electrical,slack,clocks,routing``::

  PASS  electrical   37 of 37 items passed, 148 s
  PASS  slack        72 of 72 items passed, 149 s
  PASS  clocks       26 of 26 items passed, 232 s
  OPEN  routing      5 of 6 items passed, 252 s
  figures: setup_slack_ns=0.67207 hold_slack_ns=0.063096

=====================================  ============  ============
Figure (slow corner unless marked)      routing_3     routing_4
=====================================  ============  ============
Worst setup, flow (ns)                  +0.409        +0.432
Worst hold, fast, flow (ns)             +0.031        +0.063
Setup and hold slack, sign-off (ns)     not read      +0.672, +0.063
Core clock insertion (ns)               2.18 to 2.40  1.67 to 1.87
Lane capture insertion (ns)             0.552-0.567   0.554-0.568
Pins over their slew limit              8, then 1     0
Cells beside fill, pads and macros      68,120        67,977
Router markers                          0             0
=====================================  ============  ============

Not run on routing_4: the whole sign-off (DRC, LVS, power and drop were read
on routing_3, whose layout differs only in the clock root and these buffers).
