First routed layout
===================

The first routing ran on the same placement as clock_tree_1 (window depth of
24, core of 2,368 um), with Metal2 to Metal5 capacity held back at global
routing (0.65, 0.5, 0.15 and 0.15, Metal1 at 0.9).

Global routing left no edge beyond its real capacity::

  [INFO GRT-9010] 855 gcell edges exceed the adjusted capacity by 2356 tracks; all have free tracks.
  Metal2  543123  130825  24.09%

Detailed routing ended with no violation in 17 s, and the antenna check found
nothing after 6 diodes at global routing and 7 diodes and 3 metal bridges in
the router. The functional modes met setup and hold at both corners, but
timing each mode on the routed database showed hold misses in the test
modes::

  routed_timing_shift fast setup=18.278 hold=-0.322
  routed_timing_capture fast setup=6.694 hold=-0.322

  u_lane_fifo0.rd_ptr_gray[3] -> u_lane_rx0.u_sync_rd_ptr.stage1[3]/D
    launch 0.818 ns (core tree), capture 1.346 ns (through u_clock_mux_link)

In test mode the link registers take core_clk through the link mux, whose test
input comes from the core_clk pad over 2.6 mm, so they are clocked about
0.5 ns after the core registers. The crossings from the core into the link
domain carry no hold check in the functional modes, and the repair had only
timed those.

Fix: from the clock tree stage on, every stage reads the four modes as modes
of their own and times each at both corners, so that repair sees the test
modes too.

=======================================  ============  ============
Figure                                    Before        After
=======================================  ============  ============
Worst setup, func slow (ns)               +0.611        +0.650
Worst hold, func fast (ns)                +0.058        +0.059
Worst hold, shift and capture fast (ns)   -0.322        +0.059
Router violations                         0             0
Cell area (um2)                           1,305,593     1,309,182
=======================================  ============  ============

Not run on this layout: the sign-off command, the drop analysis and the GDS.
