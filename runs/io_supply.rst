I/O supplies and output switching
=================================

The output bus (out_data[15:0], out_valid and out_clk) drives 10 pF per pin
from the east row of the pad ring. ``make check-io-bounce`` runs
``scripts/io_bounce.py`` on the pad order of the floorplan settings, the
output pad cells that rtl/ascolite.sv instantiates, the kit's I/O Liberty at
slow_1p08V_3p0V_125C, typ_1p2V_3p3V_25C and fast_1p32V_3p6V_m40C, the pad
cells' LEF, and the power and drop-analysis files of a sign-off run. It
estimates the ground and supply bounce when every output switches on one
edge and compares it with 0.4 V. On the release 1.1 pad order the check
failed. The east row now has four IOVDD and IOVSS pairs and the bus uses the
16 mA output cell, and the check passes with 3 nH per supply path.

Release 1.1 result
------------------

Release 1.1 placed three supply pairs among the 18 outputs and used
sg13g2_IOPadOut30mA. IOVSS pad 16 of the east row was the nearest supply pad
for 10 outputs (out_clk, out_data[8] to [15] and out_valid). The check with
5 nH per supply path gave::

  sg13g2_io_typ_1p2V_3p3V_25C          east 16    10.0 ...   1.017 V at 5 nH, FAIL
  sg13g2_io_fast_1p32V_3p6V_m40C       east 16    10.0 ...   2.079 V at 5 nH, FAIL
  io bounce: FAIL bounce over the margin

At 2 nH the fast corner still gave 0.832 V, and even 1 nH gave 0.416 V.

Cause
-----

The 30 mA cell switches 10 pF in 1.22 ns (10 to 90%, falling, fast corner),
a largest slope of 41.6 mA/ns for one output. Ten outputs on one IOVSS pad
give 416 mA/ns, so every nanohenry of the supply path adds 0.42 V. One
30 mA output alone gives 0.21 V at 5 nH. Spreading the same cell over more
supply pads is not enough within 96 pads, so both the grouping and the edge
rate had to change.

Fix
---

The east row now holds 29 pads, the most that fit with a gap of at least
1 um. Four IOVDD and IOVSS pairs sit among the outputs, so that no supply pad
is the nearest one for more than five outputs. The two extra pads come from
the south row, which gave up the IOVDD and IOVSS pair at its west end. The
ring still has 96 pads and the six VDD and six VSS core pads are unchanged.
The bus pads are instantiated as ``pad_out #(.DRIVE_MA(16))``, which selects
sg13g2_IOPadOut16mA. The two cells have identical IOVDD and IOVSS rails in
the kit's LEF, which the script checks, so the ring is unchanged.

The script now reads each output's cell from the pad_out instances of the
RTL and works out the edge of every output with its own cell. It fails on a
drive strength other than 30 or 16 mA, on a switching output without a pad
instance and on a pad_out line that it cannot parse.

Result
------

``make check-io-bounce`` on the new pad order and cells, with the power of
sign-off run signoff_full_7::

  IOVSS pads taking the outputs' edges (nearest pad along the ring):
    IOVSS east    3   3.5 outputs (sg13g2_IOPadOut16mA 3.5)
    IOVSS east    9   4.5 outputs (sg13g2_IOPadOut16mA 4.5)
    IOVSS east   16   5.0 outputs (sg13g2_IOPadOut16mA 5.0)
    IOVSS east   23   5.0 outputs (sg13g2_IOPadOut16mA 5.0)
  sg13g2_io_fast_1p32V_3p6V_m40C       east 16     5.0 ...   0.356 V at 3 nH, pass
  margin 0.4 V, 3 nH per supply pad, largest inductance within the margin 3.37 nH
  io bounce: pass

Bounce in V on the worst pad of each net for each inductance per supply path:

======  ===========  =========  =====  =====  =====  =====
Net     Corner       Pad        1 nH   2 nH   3 nH   5 nH
======  ===========  =========  =====  =====  =====  =====
IOVSS   slow         east 16    0.021  0.041  0.062  0.103
IOVSS   typ          east 16    0.055  0.111  0.166  0.277
IOVSS   fast         east 16    0.119  0.238  0.356  0.594
IOVDD   slow         east 17    0.018  0.037  0.055  0.092
IOVDD   typ          east 17    0.047  0.095  0.142  0.237
IOVDD   fast         east 17    0.103  0.207  0.310  0.517
======  ===========  =========  =====  =====  =====  =====

The largest inductance that keeps every pad within 0.4 V is 3.37 nH, set by
IOVSS at the fast corner. The same script was run at its 3 nH default on the
other three combinations of pad order and cell, with the release 1.1 settings
and RTL taken from the repository into a scratch folder:

===========================  =========  =========  =========  ==========
Pad order and cell           Worst pad  3 nH fast  2 nH fast  Limit nH
===========================  =========  =========  =========  ==========
Release 1.1, 30 mA           10         1.248      0.832      0.96
Release 1.1, 16 mA           10         0.713      0.475      1.68
Four pairs, 30 mA            5          0.666      0.444      1.80
Four pairs, 16 mA            5          0.356      0.238      3.37
===========================  =========  =========  =========  ==========

Worst pad in outputs, bounce in V on the worst pad of either net.

The specification names no package. The inductance of one supply path is
assumed to be 3 nH, the bond wire and lead of a QFN-class package, and the
board must hold each IOVDD and IOVSS path to that value. The receiver is
assumed to be 3.3 V LVCMOS (VIL 0.8 V, VOL 0.4 V), which leaves 0.4 V for
bounce on a quiet output.

Output edges at 10 pF
---------------------

Figures are read from the Liberty at 0.4 ns on c2p, the slowest data input
slew in signoff_full_7's slow report. The 30 mA tables run from 2 to 30 pF
and the 16 mA tables from 1 to 15 pF, so every figure is interpolated.
Transitions are 10 to 90% of IOVDD, delays are at 50%. The 30 mA figures
match sign-off's own slow report (pad slew 2.4391 ns for out_data[7]).

=====  ======  =====  =====  ======  ======  =======
Cell   Corner  Rise   Fall   Edge r  Edge f  Max cap
=====  ======  =====  =====  ======  ======  =======
16 mA  slow    4.399  4.066  3.749   3.545   2.095
16 mA  typ     2.741  2.293  2.446   2.265   4.213
16 mA  fast    1.963  1.521  1.731   1.614   6.496
30 mA  slow    4.242  3.928  2.439   2.545   2.628
30 mA  typ     2.673  2.222  1.624   1.671   4.532
30 mA  fast    1.953  1.480  1.181   1.220   9.694
=====  ======  =====  =====  ======  ======  =======

Times in ns, capacitance in pF. The Liberty's max_capacitance is below 10 pF
for both cells at every corner, which is why sign-off takes the output pads
under an exception.

Data and out_clk pass the same cell into the same load. At 50% the 16 mA
cell is 0.157 ns (rise) and 0.138 ns (fall) slower than the 30 mA cell at
the slow corner, on data and clock alike. signoff_full_7's worst slow setup
slack on the bus is +1.784 ns (out_data[7] to out_clk, 30 mA cell). The
output delay is counted at 50% of IOVDD, while an LVCMOS receiver may switch
anywhere between VIL and VIH, which can move data and clock apart by up to
half the 10 to 90% time. That is 1.22 ns for the 30 mA cell and 1.87 ns for
the 16 mA cell at the slow corner, which would leave about +0.56 ns and
-0.1 ns. The 16 mA cell therefore meets the output budget only with a
receiver that switches near mid-supply, and its 3.75 ns rising edge at slow
takes most of out_clk's 5 ns high time.

Supply current
--------------

signoff_full_7 was run on routing_7, with the release 1.1 pad order and the
30 mA cell. It gives 72.11 mW to the pads at the typical corner, almost all
of it related to iovdd and charged to IOVDD, with the same mean current
returning through IOVSS. The script places these pad powers on the new pad
order. For the 18 outputs whose cell has changed it scales the internal
power by the Liberty's energy for one rise and one fall at 10 pF (49.23 pJ
for the 30 mA cell and 14.77 pJ for the 16 mA cell, typical corner). The
switching power of the 10 pF load does not change. The pad power falls to
56.43 mW (17.10 mA at 3.3 V), of which 17.03 mA is on the east row.

=====  =========  ==========  =========  ==========
Pad    IOVDD mA   Position    IOVSS mA   Position
=====  =========  ==========  =========  ==========
East   2.950      4           2.590      3
East   4.924      10          4.399      9
East   5.895      17          6.328      16
East   2.702      24          3.219      23
Other  0.629      6 pads      0.565      6 pads
=====  =========  ==========  =========  ==========

Current is shared out by the ring's resistance (0.1425 mohm/um for IOVDD and
0.1254 mohm/um for IOVSS, from the rails in the LEF and the sign-off's sheet
resistances). The worst mean drop is 0.113 mV on IOVDD and 0.085 mV on
IOVSS, both at out_clk. Sign-off's grid check of IOVDD and IOVSS only proves
that every shape of the two nets is connected, and its drop analysis leaves
both nets out, so no sign-off check covers the I/O rails. The release
layout's own figures follow below.

Lane inputs on the same ring
----------------------------

The Liberty of sg13g2_IOPadIn gives no input thresholds. A DC sweep of the
kit's netlist of the cell in ngspice found a single trip point, with no
hysteresis, of 0.588 V at the typical corner (1.2 V, 3.3 V, 25 C) and
0.613 V at the fast corner (1.32 V, 3.6 V, -40 C). The slow corner at 125 C
gave no result. The first stage of the input is an inverter on the core
supply behind the secondary protection, so the threshold follows core VSS
and not IOVSS. A lane driver with VOL 0.4 V leaves 0.19 to 0.21 V against
the core ground. Where the package joins IOVSS and VSS, the bounce of the
output bus adds to the lanes' ground noise. That coupling was not estimated.

Not run or not checked
----------------------

* For release 1.2 a transistor-level simulation of the output driver with a
  lumped supply (ngspice with the kit's I/O netlist and models) stopped with
  "Timestep too small" in the gate diode of the driver's clamp at every
  inductance tried, from 0.01 to 7 nH. The section Transistor-level bounce
  below has the run that converges.
* The estimate is linear. It was taken for an upper bound; the
  transistor-level run below shows that it is not.
* No package model was used. The ring's own inductance between pads, the
  mutual inductance of neighbouring bond wires and reflections on the board
  traces were not modelled.
* The verdict rests on the 3 nH assumption and the LVCMOS levels above. It
  is not a sign-off figure.
* The receiver-threshold effect on the output budget above is read from the
  Liberty, not from a timing report; sign-off times the bus at 50%. The
  section Bus at the receiver's levels below times it.

Release layout
--------------

Layout run routing_8 has the new pad order and the 16 mA cell, and its
sign-off run signoff_full_8 gives the pads 56.47 mW (17.11 mA from IOVDD at
3.3 V, 17.02 mA of it on the east row). ``make check-io-bounce``, run by
``make signoff`` on it, passed::

  worst IOVSS pad: east 16 with 5.0 outputs
  margin 0.4 V, 3 nH per supply pad, largest inductance within the margin 3.37 nH
  io bounce: pass

The per-pad currents are those of the table above to within 0.001 mA, and
the worst ring drop is 0.113 mV on IOVDD and 0.085 mV on IOVSS. The bus
met its budget against out_clk in signoff_full_8: setup +1.600 ns at slow and
hold +0.392 ns at fast at the worst outputs (run record Layout run
routing_8).

Transistor-level bounce
-----------------------

``make check-io-bounce-spice`` runs ngspice on the kit's netlists of the worst
supply pair, IOVSS east 16 and IOVDD east 17. The deck holds its five outputs
(out_data[8] to [11] and out_clk), each into 10 pF with a 0.4 ns input edge,
a quiet output held low and one held high, and one IOPadIOVdd and one
IOPadIOVss cell, with each supply path given as L with 0.1 ohm in series and
50 ohm beside it. The on-die capacitance between IOVDD and IOVSS is that of
these cells (0.76 pF in IOPadIOVdd, 0.03 pF in IOPadIOVss and 0.19 to
0.30 pF in each output, from an AC analysis at 500 MHz); 1 pF more moved the
quiet output by 4 mV. The runs converge once the kit's darea diode is given
a hard breakdown at its own 11.64 V (nbv equal to its n): its charge stepped
at zero bias, and gear, trap, every tolerance, a maximum step and gmin had
all stopped with "Timestep too small". The decks use gear integration, a
10 ps maximum step (5 ps for the edges), the operating point as the start,
and tie the clamp resistor's substrate node to IOVSS.

Release 1.2, 16 mA on every output, bounce in V:

======  ====  ======  ======  =========  ==========  ==========  ==========
Corner  L nH  IOVSS   IOVDD   Quiet low  Quiet high  Linear VSS  Linear VDD
======  ====  ======  ======  =========  ==========  ==========  ==========
fast    1     0.409   0.219   0.165      0.121       0.119       0.103
fast    2     0.624   0.387   0.279      0.218       0.238       0.207
fast    3     0.755   0.511   0.363      0.298       0.356       0.310
fast    4     0.844   0.606   0.429      0.364       0.475       0.413
fast    5     0.909   0.680   0.484      0.419       0.594       0.517
fast    6     0.960   0.739   0.532      0.467       0.713       0.620
slow    3     0.212   0.132   0.085      0.065       0.062       0.055
typ     3     0.456   0.293   0.200      0.155       0.166       0.142
======  ====  ======  ======  =========  ==========  ==========  ==========

The linear estimate is not an upper bound. The driver's gate swings in about
0.2 ns, so the five outputs' current reaches 118 mA within about 0.4 ns, much
steeper than the output's 1.6 ns edge. A quiet output, whose level a receiver
sees, stays within 0.4 V up to 3.56 nH; the die's own rails are above 0.4 V
from 1 nH on. No pad order or drive within the 96 pads brings the rails to
0.4 V: the practical remedy is in the package (down bonds, a second wire on
each east-row supply pad), which the integration notes state. 3 nH stands for
about 2 mm of 25 um bond wire (about 1 nH per mm) and 1 nH of lead, land or
substrate trace, as a QFN or a wire-bonded BGA with short wires gives; a
leaded QFP usually gives 4 to 7 nH.

Release 1.3 puts out_clk on the 30 mA cell. ``make check-io-bounce-spice`` in
the record run of routing_9 (the check reads the RTL's pads and the
floorplan's order, not the layout)::

  fast       1     50       0   0.401   0.207    0.172    0.118    0.137    0.127  1.880  1.372  pass
  fast       2     50       0   0.621   0.368    0.294    0.215    0.273    0.254  1.920  1.409  pass
  fast       3     50       0   0.758   0.489    0.383    0.296    0.410    0.381  1.957  1.450  pass
  slow       3     50       0   0.208   0.126    0.089    0.065    0.073    0.070  4.009  3.645  pass
  typ        3     50       0   0.452   0.279    0.210    0.155    0.194    0.178  2.605  2.102  pass
  io bounce spice: pass

The columns are as in the table above, then the delays from the input at
50% to out_clk at 50%. The quiet output rises 0.383 V at 3 nH and stays
within the margin up to 3.24 nH. The linear estimate, 0.410 V with the 30 mA
cell, is no longer the check.

Not modelled: the package's mutual inductance, the ring's own inductance,
the board traces and the receiver's input, and the push-out of clock and data
by simultaneous switching (about 0.14 ns at fast, 3 nH), which the receiver
figures below leave out. The 50 ohm damping is an assumption: with 500 ohm
the IOVSS peak rose to 0.909 V and the quiet output to 0.383 V.

Bus at the receiver's levels
----------------------------

``make bus-pad-crossings`` runs the pad cells into 10 pF at each corner and
writes the delays from the input at 50% to the pad at 50%, at VIL (0.8 V)
and at VIH (2.0 V) to ``views/out_pad_crossings.tsv``. ``make
check-bus-receiver`` times both data edges of every bus port again in the
sign-off run's own database, parasitics and constraints, checks the worse
edge against sign-off's slack, and moves each edge by its crossings: setup
takes the data at its far level (VIH rising, VIL falling) against out_clk's
earliest crossing, hold the data at its near level against out_clk's latest.
Without the per-edge timing it falls back on the worse edge's cost with
sign-off's slack, a bound.

On release 1.2 (signoff_full_8, out_clk on the 16 mA cell), timed per edge,
the bus kept +0.090 ns of setup at slow (out_data[1], rising) and +0.166 ns
of hold at fast (out_data[13], rising); the bound was -0.175 and -0.156 ns.
The 17 launch registers stood 505 to 2,188 um from their pads, with
rebuffer chains and hold cells on the way, and the bits spread by 0.80 ns of
setup at slow. The flow's hold repair, which holds both corners in one
session where out_clk's latency mixes them, had padded some bits with five
delay cells and others with two. A fixed shift of out_clk cannot centre the
bus at every corner (it would have to move +0.17 ns at slow, -1.01 ns at typ
and -1.65 ns at fast), so the fix narrows the spread instead: the launch
registers stand at their pads, a delay chain before each pad brings all bits
there together, the flow leaves the bus's hold to the chains, and out_clk's
faster 30 mA edge narrows the band of its crossings.

On release 1.3 (signoff_full_9, in the record run's own checks)::

  func   fast   hold    0.249 ns at out_valid (0.439 ns at 50%), pass
  func   slow   hold    0.807 ns at out_valid (1.837 ns at 50%), pass
  func   slow   setup   0.246 ns at out_data[8] (1.474 ns at 50%), pass
  func   typ    hold    0.464 ns at out_valid (0.908 ns at 50%), pass
  func   typ    setup   2.394 ns at out_data[6] (3.126 ns at 50%), pass
  bus receiver: pass

The mbist mode gives the same figures. out_clk switches on every data edge,
rising or falling with the launch, so it stays in the bounce sum. An
inverted out_clk would switch mid-bit and leave the sum, but would leave the
bus 3.4 ns short of its 4.0 ns setup budget; data on the 30 mA cell would
gain 0.4 ns at the receiver and raise the quiet output to 0.609 V at 3 nH.

Lane inputs while the bus switches
----------------------------------

The lane inputs use sg13g2_IOPadIn. In the kit's netlist the pad reaches a
thick-oxide inverter on the core supply through the secondary protection's
resistor, so the trip point follows the core VSS and scales with VDD - VSS.

The slow corner's DC sweep had given no result because the deck did not
declare sub!, the resistor's substrate terminal, as a global node. It
floated in every instance, and every sweep point fell back on a transient
operating point::

  Warning: singular matrix:  check node xin.xleveldown.xsecondprot.sub!
  Warning: source stepping failed
  Note: Transient op started

The typical and fast sweeps ended this way, and the slow one had no result
after 30 minutes. With sub! tied to ground each sweep ends in under a second,
and the typical and fast results are unchanged. ``make lane-input-margin``
sweeps the pad up and down in 2 mV steps at 0.9, 1.0 and 1.1 times the core
supply:

======  =====  ======  ================================  =========  ==========
Corner  VDD    Trip    Fit                               Low 0.4 V  High 2.4 V
======  =====  ======  ================================  =========  ==========
slow    1.08   0.560   0.0725 + 0.4515 (VDD - VSS)       0.160      1.840
typ     1.20   0.588   0.0701 + 0.4312 (VDD - VSS)       0.188      1.812
fast    1.32   0.613   0.1217 + 0.3718 (VDD - VSS)       0.213      1.788
======  =====  ======  ================================  =========  ==========

The rising and falling sweeps agree within 0.1 mV, so the input has no
hysteresis. Its single trip point lies below the 0.8 V VIL of 3.3 V LVCMOS,
and the low margin is the small one. The lane driver's levels (VOL 0.4 V,
VOH 2.4 V) are those of 3.3 V LVCMOS; the specification states none for the
lanes.

``make check-lane-input-margin`` holds one lane input at 0.4 V and one at
2.4 V through their own 3 nH bond wires while the bus rises at 1 ns and falls
at 16 ns, at every corner. The worst pair (IOVSS east 16, IOVDD east 17)
carries its five outputs as in the bounce check. The six VDD and six VSS pads
form one 0.5 nH path per rail, with the decap cells' 2.1 nF and the idle
interval's 17.4 mW (83 ohm) between the core rails. With grounds apart, every
path ends on the board, and only the die joins IOVSS and VSS: the VSS pad's
diodes, the VDD pad's clamp and RC trigger, the lane cell's diodes and the
resistor's substrate node, all placed on the worst pair, which overstates
them. The substrate between IOVSS and VSS is not in the kit's netlists. With
grounds joined, every IOVSS and VSS path ends on a package plane with a
shared path to the board, and all 18 outputs switch. The 13 outputs of the
other pairs and the six VDD pads are simulated as one cell each, with their
supply currents copied; a deck with every cell instantiated agreed within
0.02 V at the fast corner with 1 nH shared. The fast case with grounds apart
needed 1 Tohm from each node to ground to pass its first time point.

Low and high margins in V at the first inverter's gate against the trip
point on the local core supply, with grounds apart and with the shared path
of a joined plane:

======  ===========  ===========  ===========  ===========  ===========
Corner  Apart        0.5 nH       1 nH         2 nH         4 nH
======  ===========  ===========  ===========  ===========  ===========
slow    0.154 1.836  0.151 1.795  0.137 1.775  0.115 1.757  0.093 1.746
typ     0.167 1.799  0.174 1.704  0.156 1.666  0.130 1.635  0.106 1.615
fast    0.169 1.754  0.183 1.589  0.171 1.534  0.137 1.490  0.110 1.465
======  ===========  ===========  ===========  ===========  ===========

No p2c moved past half the core supply. The check judges grounds apart and
a 1 nH shared path against a floor of 0.1 V, which is kept for the core's
own supply noise (the decap bound of 69 mV moves the trip point by about
31 mV), the board's ground between the lane driver and the die, and the
bond wires' mutual inductance. The 4 nH figures come from a separate run
with ``--shared 3 4``, which gave 0.101 V at 3 nH at slow. The check took
7 min 52 s on four threads.

The same decks with the bounce check's quiet outputs on the worst pair
(``--quiet-outputs``) show the cost of a joined plane to the bus. At the fast
corner the quiet low output rises 0.422 V with grounds apart, and 0.534,
0.579 and 0.620 V with 0.5, 1 and 2 nH shared. Without the six VDD pad cells,
whose clamp refers to IOVSS, the apart case gives 0.384 V, which matches
the bounce check. The nearest VDD pad in the ring is east 27, well away from
the worst pair, so the bounce check's leaving them out is plausible but not
shown; the 0.422 V stands as an open weakness. The lanes would tolerate a
shared path of about 3 nH on their own, but the bus's quiet outputs rule out
any joined plane, so the package requirement is separate IOVSS and VSS paths
to the board.

Push-out of simultaneous switching
----------------------------------

``make bus-pad-pushout`` runs the worst group (the five outputs nearest
IOVSS east 16, 3 nH per supply path) with one output switching and the
others held low, and with all five switching the same way, and writes the
delay from c2p at 50% to the pad at VIL, at 50% and at VIH to
``views/out_pad_pushout.tsv``. Push-out in ns:

======  =====  =====================  =====================
Corner  Cell   Rise VIL / 50% / VIH   Fall VIL / 50% / VIH
======  =====  =====================  =====================
slow    16 mA  0.056 0.069 0.058      0.018 0.046 0.050
slow    30 mA  0.050 0.054 0.053      0.009 0.017 0.025
typ     16 mA  0.071 0.098 0.095      0.034 0.069 0.072
typ     30 mA  0.064 0.071 0.072      0.016 0.028 0.035
fast    16 mA  0.078 0.122 0.125      0.055 0.094 0.096
fast    30 mA  0.074 0.086 0.087      0.024 0.042 0.047
======  =====  =====================  =====================

The worst is 0.125 ns at fast, below the 0.14 ns estimated before. A second
run gave a byte-identical table. ``make check-bus-receiver`` adds the data's
push-out at its far level to every setup check and out_clk's push-out at its
latest level to every hold check, each against the other switching alone, a
pairing that the deck does not simulate and that bounds both. On
signoff_full_9's margins (+0.246 ns setup at slow, +0.249 ns hold at fast)
the table takes at most 0.058 ns of setup at slow and 0.087 ns of hold at
fast (arithmetic on the recorded margins, not a run). IOVDD east 17's nearest outputs are out_clk
and out_data[9] to [12]; like the bounce check, the deck uses the IOVSS
group for both supply paths.

