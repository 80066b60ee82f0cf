First placement of the full RTL
===============================

The flow ran from synthesis to detailed placement with placed timing at the
slow corner, ideal clocks, 5% derates and the locked uncertainty.

=============  =========  =========  =========
Mode           WNS (ns)   TNS (ns)   Hold (ns)
=============  =========  =========  =========
func           -0.049     -0.049     -0.654
mbist          -0.049     -0.049     -0.654
=============  =========  =========  =========

The worst setup path ran inside pair_gen::

  Startpoint: u_pair_gen.queue_count[0]$_DFF_PP0_
  Endpoint: u_pair_gen.pair_stall$_DFF_PP0_
  slack -0.049

The worst hold ends are the BIST data pins of the counter-bank SRAMs and the
write data pins of the lane SRAMs (u_bank3.u_mem/A_BIST_DIN[15] at -0.654 ns,
u_lane1.u_mem/A_DIN[27] at -0.579 ns). These come from the SRAM hold times
under ideal clocks and are left to hold repair after clock tree synthesis.

A listing of every path between clocks showed three crossings that the
constraints did not bound: the lane-reset flops of reset_ctrl into the link
domain, the SPI command and data flops into the core domain, and the core's
read data into the SPI transmit register. It also showed scan data paths
joining unrelated clocks through the chains. The early sign-off run reported
the scan data paths as crossings without a bound.

Fixes:

- set_max_delay with -ignore_clock_latency and a hold false path for the lane
  resets, the SPI request data and the read data;
- the same bound, not a false path, on every scan data pin in the functional
  modes, where scan_en is held low;
- the synchronizer patterns were narrowed to the synchronizer instances, after
  the first match also took the counter banks' pipeline registers named
  stage1.

The second placement run records the result.
