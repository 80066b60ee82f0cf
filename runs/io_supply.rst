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


Pad ring from the layout
------------------------

Up to release 1.4 the bounce check and the lane-input check each built their
own deck around the worst supply pair, and on the same quiet output they
disagreed: 0.383 V at 3 nH at the fast corner in the bounce check and 0.422 V
with grounds apart in the lane-input deck, which had the six VDD pad cells
lumped on that pair. Neither deck was the layout. ``scripts/io_ring_deck.py``
now writes one deck of the whole pad ring from the final DEF, and
``make check-io-bounce-spice`` and ``make check-lane-input-margin`` build
their runs on it, each with its own stimulus and probes. The lane-input runs also carry the bounce check's quiet outputs, so
their fast row with grounds apart repeats the bounce check's figure.

The deck reads every I/O cell, its place and orientation, and the net on
every pad pin from the DEF. It fails on a gap or overlap in a row, on a
corner count other than four and on a cell that it does not model. Each
pad cell of the kit's netlist sits at its own place on four ring rails
(IOVSS, IOVDD, VSS and VDD). A rail is every supply pin shape of the pad LEF
that spans the whole cell, with the sheet resistance of the kit's technology
LEF (0.103 ohm/sq for Metal3 to Metal5, 0.021 for TopMetal1 and 0.0145 for
TopMetal2). The corner cell's LEF shows only its pin stubs, so the corners
take the filler's rails. On release 1.4's layout this gives:

=====  ==========================  ==================  ===========
Rail   mohm per um                 East row pad pitch  Whole ring
=====  ==========================  ==================  ===========
IOVSS  0.1254, 0.2052 in IOVDD     10.2 to 14.0 mohm   1.438 ohm
       pads, 0.2208 in VDD pads
IOVDD  0.1425, 0.2555 in VDD pads  11.5 to 16.1 mohm   1.510 ohm
VSS    0.7353                      59.6 mohm           7.08 ohm
VDD    0.7353                      59.6 mohm           7.16 ohm
=====  ==========================  ==================  ===========

TopMetal2 of the I/O rails stops short in the IOVDD and VDD pad cells, which
raises their figures. Every supply pad has its own bond wire of 3 nH with
0.1 ohm in series and 50 ohm beside it. IOVSS and VSS wires end on the
board's ground (or on a package plane in the lane-input check's joined
cases), IOVDD and VDD wires on the board's supplies. Every input is held by
a board driver through its own wire, low (0.4 V) and high (2.4 V) in turn
along the ring. The 18 bus outputs switch with a 0.4 ns edge at c2p, rising
at 1 ns and falling at 16 ns, and pmon_out and spi_miso are held low, all
into 10 pF. The core grid joins the ring at the six VDD and six VSS pads
(1 mohm each) and carries the decap cells' 2.1 nF and the idle load of
83 ohm. The quiet outputs are two more 16 mA cells, one held low and one
high, on the rails of out_data[9] (east 15, beside IOVSS east 16). The
bounce check measures both I/O rails at every bus output and fails when one
bounces more than 5 mV beyond the quiet outputs' rails. The runs use ngspice's
KLU solver. The default solver gave the same fast 3 nH figures to five
digits (quiet low 0.18205 V, quiet high 0.13236 V) in 17 minutes against 8.

Result
~~~~~~

The command of ``make check-io-bounce-spice``, run on the final DEF of layout
run routing_10 with 8 and 10 nH added to the sweep, took 34 minutes on three
threads::

  corner  L nH  Rdamp   IOVSS   IOVDD quiet lo quiet hi  d50 r  d50 f  verdict
  fast       3     50   0.391   0.237    0.182    0.132  1.890  1.372  pass
  fast       3     50  IOVSS 0.384 to 0.391 (at e14), IOVDD 0.231 to 0.237 (at e14), quiet outputs at e15: 0.391 0.237
  within the margin at fast up to 10 nH, the end of the sweep
  io bounce spice: pass

Bounce in V, the rails at IOVSS east 16 and IOVDD east 17:

======  ======  ======  ======  =========  ==========  ========  ========
Corner  L nH    IOVSS   IOVDD   Quiet low  Quiet high  d50 rise  d50 fall
======  ======  ======  ======  =========  ==========  ========  ========
fast    1       0.187   0.093   0.073      0.052       1.861     1.358
fast    2       0.307   0.170   0.133      0.094       1.875     1.366
fast    3       0.391   0.237   0.182      0.132       1.890     1.372
fast    4       0.452   0.295   0.223      0.167       1.904     1.385
fast    5       0.500   0.344   0.258      0.199       1.918     1.401
fast    6       0.538   0.386   0.288      0.228       1.931     1.416
fast    8       0.597   0.456   0.339      0.277       1.955     1.443
fast    10      0.639   0.510   0.382      0.319       1.976     1.465
slow    3       0.091   0.054   0.036      0.027       3.972     3.618
typ     3       0.215   0.127   0.091      0.065       2.551     2.050
======  ======  ======  ======  =========  ==========  ========  ========

Delays in ns from c2p at 50% to out_clk at 50%. With 500 ohm beside each
wire the fast 3 nH case gives 0.483 V on IOVSS and 0.204 V on the quiet low
output. A separate run of the falling edge alone at 12 nH gave 0.418 V, so
the quiet output leaves the 0.4 V margin at about 11 nH (interpolated between
10 and 12 nH), against 3.24 nH in the worst-pair deck of the release build.

Against the older decks at the fast corner and 3 nH, bounce in V:

==============================================  ======  =========
Deck                                            IOVSS   Quiet low
==============================================  ======  =========
Worst pair, bounce check of the release build   0.758   0.383
Worst pair with the six VDD pad cells, lane     0.863   0.422
input deck with grounds apart
Pad ring of the layout, bounce check            0.391   0.182
==============================================  ======  =========

The lane-input deck's IOVSS is from the release build's own check and its
quiet output from the run with ``--quiet-outputs`` in the section above.

Cause
~~~~~

A pad pitch of IOVSS rail costs 10 to 14 mohm, while a 3 nH wire presents
about 10 ohm at the rate of the output's edge. The ring therefore ties the
row's supply pads together, and IOVSS differs by no more than 7 mV between
the 18 bus outputs in any run. The bus shares all ten IOVSS and all ten
IOVDD pads of the ring, where the old deck gave five outputs one pair, so
the worst pair's rails bounce half as far. The old decks overstate the
layout's bounce, the lumped one the most.

Two variants of the same deck show that it responds to its cells and to the
ring. Runs of the falling edge alone at the fast corner and 3 nH, 10 ns:

============================================  =========  ============
Deck                                          Quiet low  Against ring
============================================  =========  ============
Ring of the layout                            0.182
Bare: only the bus outputs and quiet cells    0.171      -0.011
Lumped: every cell and wire on the worst      0.175      -0.007
pair's rails, no ring
Ring without the 32 supply pad cells          0.172      -0.010
Ring without the 16 IOVDD and VDD pad cells   0.173      -0.009
Ring without the 44 input cells               0.182      -0.000
============================================  =========  ============

The lumped deck must fall, because without the ring's resistance the far
supply pads take a full share of the bus current. The bare deck was first
expected to rise, since it drops the cells' capacitance between the rails,
and it fell instead. That capacitance (0.76 pF in each IOVDD pad cell from
the AC analysis above, and the same clamp between VDD and IOVSS in each VDD
pad cell) holds far less charge than the 0.65 nC that the bus moves on one
edge, so it is no reservoir. It lowers the rails' resonance with the
bond wires and stretches the bounce pulse, which the quiet driver and its
10 pF follow more fully. The clamps themselves stay off: the gate of the
clamp in IOVDD east 17 peaks at 0.388 V while IOVSS there peaks at 0.391 V.
``make check-io-ring-bad`` therefore requires both variants to lower the
quiet output by more than 5 mV, and rejects a constructed figure file in
which the bare deck did not move. It runs on the ring's cells and pad nets
cut from the release DEF (``tests/cases/io_ring_bad/ring.def``), so it needs
no layout, and on a reduced deck (the bus falling once, fast corner, 3 nH,
10 ns).

The deck has no inductance in the ring's rails. A rail about 60 um wide
whose return lies in the package about 0.5 mm away has about 0.7 nH per mm
(an estimate, not an extraction). With that inductance in series with every
segment the reduced deck gives 0.249 V on the quiet low output and 0.548 V
on IOVSS at east 15, and with twice it 0.284 V and 0.642 V. The 0.4 V margin
at 3 nH holds in both.

The command of ``make check-lane-input-margin`` on the same layout took 29
minutes on four threads and passed. Its quiet outputs read 0.182 V
(low) and 0.132 V (high) at the fast corner with grounds apart, the bounce
check's fast 3 nH figures, so the two checks no longer disagree. Low and high
margins in V, against the release build's own check:

======  ==============  ===========  ===========  =============
Corner  Grounds         Ring deck    Release      Quiet low
======  ==============  ===========  ===========  =============
slow    apart           0.153 1.834  0.154 1.836  0.036
slow    joined 1 nH     0.137 1.771  0.137 1.775  0.095
typ     apart           0.170 1.799  0.167 1.799  0.091
typ     joined 1 nH     0.156 1.673  0.156 1.666  0.223
fast    apart           0.182 1.763  0.169 1.754  0.182
fast    joined 0.5 nH   0.181 1.615  0.183 1.589  0.342
fast    joined 1 nH     0.170 1.562  0.171 1.534  0.403
fast    joined 2 nH     0.137 1.520  0.137 1.490  0.455
======  ==============  ===========  ===========  =============

The lanes' margins hardly move, because the lane inputs are far from the bus
and their first stage follows the core supply. The probed inputs are
lane3_frame (north 20, held low) and lane3_data[7] (north 19, held high),
the lane inputs nearest IOVSS east 16 along the ring. With a joined plane
the quiet output still leaves the 0.4 V margin at about 1 nH shared (0.403 V
at fast), against 0.5 nH and less in the old deck (0.534 V), so the package
requirement of separate IOVSS and VSS paths to the board stands.

``scripts/io_pushout_spice.py --layout`` runs the push-out on the ring, with
all 18 bus outputs switching against out_data[8] or out_clk switching alone
and the rest held low. Its first run on release 1.4's layout, with the table written outside
the repository, stopped after 22 minutes, when it
asked the runs of one output alone for the crossings of the other output,
which was held. The script now measures only the outputs that switch. Its
second run stopped after 19 minutes at the fast deck with all outputs
switching, on a warning in mid-transient that the script counts as a
stopped run::

  Warning: singular matrix:  check node n.xlane2_data_1.xleveldown.xn_hvinv.nsg13_hv_nmos#SI
  Note: Starting dynamic gmin stepping
  Note: Dynamic gmin stepping completed

The first run's log of that deck holds the same warning. No other ring run
(bounce, lane inputs, variants) shows it. The push-out on the ring therefore
fails until that deck converges cleanly, ``make bus-pad-pushout`` stays on
the worst pair's deck, and the fast rows below rest on a run that the script
does not accept. The push-out was read
from the logs of the first run's nine decks, which had all ended. Push-out
in ns on the ring deck:

======  =====  =====================  =====================
Corner  Cell   Rise VIL / 50% / VIH   Fall VIL / 50% / VIH
======  =====  =====================  =====================
slow    16 mA  0.033 0.039 0.038      0.012 0.016 0.016
slow    30 mA  0.031 0.034 0.035      0.006 0.008 0.010
typ     16 mA  0.040 0.049 0.049      0.017 0.025 0.025
typ     30 mA  0.036 0.041 0.041      0.009 0.014 0.017
fast    16 mA  0.044 0.059 0.060      0.021 0.033 0.034
fast    30 mA  0.042 0.048 0.048      0.012 0.020 0.022
======  =====  =====================  =====================

Every entry is below the worst pair's table in the section Push-out of
simultaneous switching, and the worst falls from 0.125 to 0.060 ns (fast,
not accepted by the check) and from 0.058 to 0.038 ns at slow.
``views/out_pad_pushout.tsv``, which ``make check-bus-receiver`` reads, still
holds the worst pair's table, the larger one, and was not regenerated.

Not modelled or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ring's rails carry resistance only. Their inductance was tried as a
  sensitivity at an estimated 0.7 and 1.4 nH per mm, not extracted, and the
  11 nH end of the margin holds only for the resistive ring.
* The corner cells' rails are taken from the filler's LEF, and the GDS of
  the rails was not measured. The sheet resistances are the technology
  LEF's typical figures at every corner.
* The core grid joins the ring at the core supply pads through 1 mohm each.
  Its own resistance between the pads, the substrate between IOVSS and VSS
  and the mutual inductance of the bond wires are not in the deck.
* The quiet outputs are two extra cells beside out_data[9], while all 18 bus
  outputs still switch, as in the older deck.
* The ring bounce check no longer prints the linear estimate's columns.
  ``make check-io-bounce`` still runs that estimate.
* The bad-case target runs a reduced deck (the falling edge alone), on the
  ring cut from the release DEF and not on a new layout.
