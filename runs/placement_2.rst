Placement with the crossing bounds
==================================

The flow ran again from synthesis, on the RTL of that time (66,773 cells,
11,996 registers), with the crossing and scan bounds of the first placement
run and with the layout built on the platform LEF views that sign-off reads.

=============  ===============  =========  =========
Mode           Worst setup (ns) TNS (ns)   Hold (ns)
=============  ===============  =========  =========
func           +0.190           0.000      -0.663
mbist          +0.190           0.000      -0.663
=============  ===============  =========  =========

=====================================  ============  ============
Figure                                 placement_1   placement_2
=====================================  ============  ============
Worst setup slack, func (ns)           -0.049        +0.190
Global placement overflow              0.0996        0.0993
Placed cell area (um2)                 not recorded  1,330,977
Utilization after repair               not recorded  54.9%
Scan chains                            8             8 (1,499 to 1,500)
Lockup latches                         2             2
=====================================  ============  ============

The RTL changed between the two runs, so the gain in setup slack is not
only the work of the new constraints. The worst core_clk path is still
u_pair_gen.queue_count[0] to u_pair_gen.pair_stall. Hold still fails at the
SRAM data pins under ideal clocks, as before.

Checks of this run:

- every mode's constraints read without a warning and leave no endpoint
  unconstrained, but for out_clk (a forwarded clock) and pmon_out (an analog
  port);
- the floorplan and scan check passes every item, and fails on its bad case
  with 19 items;
- equivalence of the stitched netlist with the RTL, scan_en and test_mode
  held at 0, is proved;
- the early sign-off run on the stitched DEF passes lock, constrained, sdc and
  exceptions once the sign-off configuration lists pmon_out as an analog port
  and gives port entries for the shift and capture modes and for the loads of
  out_clk, spi_miso and pmon_out; without them it fails on those items.

Not run: clock tree synthesis, routing, the fast corner, parasitic
extraction and the power grid's drop. The supply ring is joined to the pad
ring along every pad, not only at the supply pads.
