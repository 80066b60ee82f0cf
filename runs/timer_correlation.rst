Timer correlation on routing_5
==============================

``make fill-timing`` timed the final netlist of layout run routing_5 with the
sign-off's own parasitics and the project's constraints, and read func setup
at the slow corner at +0.599 ns where sign-off run signoff_full_5 read
+0.873 ns; shift and capture agreed within 32 ps and fast hold differed by
18 ps. Both timers reported the same worst func path::

  u_counter_bank2.stage2[16]$_DFF_P_ -> u_frame_timer.closing_flags[2]$_DFFE_PP_

so the 0.27 ns lay in the cell delays along it, not in a constraint, an
exception or a port budget.

Cause
-----

The two timers read different Liberty. The flow and the own timer read the
kit's released views in the PDK (standard cells revision 0.1.4 and the bank
SRAM's view), while sign-off, given no ``lib`` for its corners, took the flow
platform's copies: the standard cells at revision 0.1.3, whose capacitance
ranges and tables differ in about 6,800 lines, and a bank SRAM view that
differs in one pin's capacitance limit. The own timer run on the platform's
copies gave +0.8730 ns, sign-off's figure to the picosecond; on the kit's
views it gave +0.5993 ns.

Fix
---

The sign-off configuration names the kit's views for the cells at each
corner and for the bank SRAM, so that every timer of the project reads the
same Liberty, which is the newer one and the more pessimistic here. A
sign-off timing run of routing_5 with that configuration then read func
setup at +0.5993 ns, and ``make timer-compare`` found the worst setup and
hold path of all four modes at all three corners the same in both timers
within 0.1 ps. Its bad input is the worst func path pair of signoff_full_5,
which fails by 274 ps.

On routing_7 the comparison again found 24 of 24 paths the same within
0.1 ps; the sign-off record of signoff_full_7 gives the table with the flow's
own routed figures beside it.
