First synthesis of the full RTL
===============================

The first synthesis of the whole design, with the slow corner, the technology
LEF for wire load and registers kept by name, gave 65,531 cells, of which
11,854 are registers. The synthesis estimate missed the 10 ns clock by
0.57 ns on the path from the rst_n pad to the reset pins, which the layout
bounds as an asynchronous input rather than a one-cycle path.

=====================================  ==============
Figure                                 Value
=====================================  ==============
Cells                                  65,531
Registers                              11,854
Cell area with scan flops              1,249,107 um2
Macros and process monitor             1,720,885 um2
Core side at 53% utilization           2,368 um
Die side (380 um ring stack a side)    3,129 um
=====================================  ==============

The plan expected about 32,000 cells and 0.65 mm2 of cells, which gave a core
near 2,120 um. The cell area is nearly twice that, so the core was set to
2,368 um in the floorplan settings and the die grew to 3,129 um. The pad rows
then have 2,489 um between the corner cells, and the east row of 27 pads has
11 um between neighbouring pads.

The first run also showed that synthesis dropped the scan_en pad, whose output
the RTL leaves open, and later that it put inverters between output pads and
their ports to drive the 10 pF board load. The synthesis script now keeps the
pad cells and the nets of every port as they are.

Not checked here: the figures after later RTL changes, which moved the count
to 66,773 cells by the second placement run.
