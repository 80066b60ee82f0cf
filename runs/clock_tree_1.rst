Clock trees at the first routing size
=====================================

The clock tree stage ran on the placement of the first full RTL (window depth
of 24, core of 2,368 um). Its first builds were read at the tree builder's own
report and in the timing paths of the lane capture flops.

With the tree builder left at its defaults, the core tree reached the link and
SPI registers through the test clock muxes and took them as its own sinks::

  Clock net "core_clk" has 12023 sinks.
  Latency 2233.7 - 3794.4 ps, skew 1560.7 ps, largest slew at a register 110.2 ps
  Clock net "link_clk" has 1 sinks.
  Latency 1352.9 - 1352.9 ps, ... wire 3915 um

The link tree was then one buffer on a 3.9 mm wire from the link_clk pad to
the link mux, which placement had left among the link registers in the middle
of the die, and the lane capture flops were clocked 1.59 ns after the link_clk
pad. A bound of 0.3 ns on skew made the core tree deeper without making it
even (3,265 buffers, 3.1 to 4.3 ns). The builder aimed at a slew of 92.5 ps,
which cut most leaf clusters to four or five sinks.

The fixes in the stage script:

- the test clock muxes are placed beside their functional clock pads and held
  there, with no copies, and their test inputs leave the core tree while it
  is built and join its root again afterwards;
- the tree aims at 150 ps of slew at the slow corner, which lets every leaf
  drive the eight sinks that the library's fanout limit allows;
- the 36 lane capture flops hang on their own buffers right behind the link
  mux, six flops a buffer, and the rest of the link tree goes behind a small
  buffer that leaves the mux a light load;
- the out_clk pad stays a sink of the core tree, so that it leaves through
  the same leaf level as the output registers.

======================================  ===============  ===============
Figure (slow corner, placement)          First build      Final script
======================================  ===============  ===============
Core tree buffers                        1,918            1,797
Core latency at the registers (ns)       2.23 to 3.79     2.25 to 2.42
Lane capture insertion (ns)              1.59             0.65
Link registers, other (ns)               not separated    1.94 to 2.02
======================================  ===============  ===============

The lane capture insertion is half in the mux (0.30 ns) and a quarter in the
pad (0.14 ns), so the last buffer level leaves little room. After routing and
extraction it is 0.59 to 0.61 ns against the 0.6 ns of the plan (routing_2).

Not checked in this run: the test modes, whose hold was first timed after
routing (routing_1).
