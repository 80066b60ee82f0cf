Final layout after the reset synchronizer change
================================================

The RTL changed once more (the reset synchronizer's test bypass became one
kit mux, 56,561 cells from synthesis), and the flow ran again from synthesis
to GDS with the settings of routing_2. The GDS now also holds Activ and
GatPoly fill, laid by the kit's fill script on a stand-in of the instance
boxes, which covers 10.6% of the die with Activ and 6.4% with GatPoly.

==============================  ==========  ==========  ==========  ==========
Stage                            Setup (ns)  Hold (ns)   Overflow    Router
                                 slow        fast                    markers
==============================  ==========  ==========  ==========  ==========
Clock tree (placement estimate)  +0.227      +0.100      not routed  not routed
Global route, before repair      +0.355      -0.146      0           not routed
Global route, after repair       +0.496      +0.100      0           not routed
Detailed route, extracted        +0.409      +0.031      0           0
ECO                              +0.409      +0.031      0           0
==============================  ==========  ==========  ==========  ==========

Global routing left 18 tracks on 16 gcell edges over the adjusted capacity
and none beyond the real capacity. The layout holds 68,120 cells beside the
fill, pads and macros, 1,197,377 um2. The clock report, with arrivals midway
between early and late::

  core_clk     slow    2.178    2.264    2.396    0.218    9983
  lane_capture slow    0.552    0.561    0.567    0.014      36
  link_other   slow    1.744    1.856    1.927    0.183     364
  spi_sclk     slow    1.349    1.353    1.357    0.008      75

Hold at the fast corner fell from the 0.1 ns margin of the repair to 0.031 ns
once the routes were extracted. No end fails, so the ECO stage made no edit.
