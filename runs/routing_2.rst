Final layout at a window depth of 16
====================================

The flow ran from synthesis to GDS on the RTL with a window depth of 16
(56,803 cells from synthesis). The core was sized again for 53% starting
utilization (2,304 um, die 3,065 um), every port got its pin on its pad and
every supply net a port on each of its supply pads. The clock tree stage and
all later ones repaired and timed the four modes at both corners.

==============================  ==========  ==========  ==========  ==========
Stage                            Setup (ns)  Hold (ns)   Overflow    Router
                                 slow        fast                    markers
==============================  ==========  ==========  ==========  ==========
Clock tree (placement estimate)  +0.331      +0.100      not routed  not routed
Global route, before repair      +0.442      -0.148      0           not routed
Global route, after repair       +0.615      +0.100      0           not routed
Detailed route, extracted        +0.514      +0.066      0           0
ECO                              +0.514      +0.066      0           0
==============================  ==========  ==========  ==========  ==========

Setup is the worst of the four modes at the slow corner (func), hold the
worst at the fast corner (every mode). Global routing left 22 tracks on 19
gcell edges over the capacity that the layer adjustments keep back, and none
beyond the real capacity. Detailed routing took 13 s on 8 threads with no
marker. The ECO stage found every mode met and made no edit.

The clock report on the extracted layout (``build/flow/reports/clock_routed.txt``)::

  core_clk     slow    2.397    2.477    2.614    0.216    9983
  lane_capture slow    0.593    0.600    0.606    0.013      36
  link_other   slow    1.786    1.843    1.879    0.092     364
  spi_sclk     slow    1.167    1.170    1.173    0.006      75

The lane capture branch reaches 0.593 to 0.606 ns with the 5% late derate,
about 0.58 ns without it, against the 0.6 ns of the plan.

The first full sign-off run read this layout (signoff_full_1.rst): every
timing item, the drop, power and equivalence passed, and the router's checker
found no marker. Not checked on it: LVS, which was stopped during extraction.
