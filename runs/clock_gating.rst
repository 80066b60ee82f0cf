Clock gating
============

Release 1.2 clocked every register on every cycle, whether it loaded or not;
only the estimator, the MBIST controller and the eight SRAM collars had clock
gates. Release 1.3 gates the register groups that keep their value on most
cycles. This record gives the core's power before the change on three loads,
the estimate that chose the gates, and the result on the release layout.

Loads
-----

Power is sign-off's own power check on a copy of the configuration that
names the run and the window (``make power-loads``, one output folder for
each load). Core power is ``power_mw`` less ``pad_power_mw``. The windows
were found by a probe of the RTL bench that logs every single at the lane
pins and the core's reset and hold state (``make load-windows``):

========  ======================  =====================  =========================
Load      Run                     Window (ns)            Singles in the window
========  ======================  =====================  =========================
virus     virus                   70,129 to 95,129        1,248 (the run's own
                                                          FIGUREs)
workload  workload (four lanes    66,569 to 474,570       20,400, both frame
          at line rate)                                   boundaries inside
idle      spi                     11,000 to 318,000       none; markers on every
                                                          lane, no reset or hold
========  ======================  =====================  =========================

The idle interval is the longest in any bench run in which frames run and no
single arrives. No frame ends inside it, so it holds no estimator pass; it
holds SPI register traffic.

Release 1.2
-----------

On layout run routing_8 the virus copy reproduced signoff_full_8 exactly
(147.109 mW, 56.470 mW in the pads). ``scripts/power_breakdown.py`` splits
each instance's power by kind. A register's clock pin is charged the energy
of its Liberty clock-pin groups at the annotated slews and clock activity,
and the rest of its power is data; a cell with a clock on its output is clock
tree, with its net's switching; leakage, decap and fill included, is a kind
of its own. Totals match each run's core power within 0.5%.

========  =====  ==========  ==========  ========  =============  =====  =======
Load      Core   Clock tree  Reg. clock  Reg.      Combinational  SRAMs  Leakage
                             pins        data
========  =====  ==========  ==========  ========  =============  =====  =======
virus     90.64  13.69       35.96       4.85      6.83           29.23  0.07
workload  72.33  12.96       33.48       4.18      4.95           16.67  0.07
idle      56.33  12.77       36.77       0.64      0.86           5.21   0.07
========  =====  ==========  ==========  ========  =============  =====  =======

Power in mW, typical corner, func mode. The clock tree and the register clock
pins took 49.7 of the virus run's 90.6 mW and 49.5 of the idle interval's
56.3 mW. Note that OpenSTA adds the flops' clock-pin group that has no
condition to the conditional group that matches, so a held flop is charged
0.0425 pJ a cycle against the Liberty's 0.0212 pJ for its state; the
register clock pins are about twice the Liberty energy in every figure of
this record, before and after.

Estimate
--------

``make gating-estimate`` runs the bench with a monitor that counts, for
every clock_gate instance, the cycles in which its enable is 1 in each
window, and for every other register the cycles in which it loads a new
value. It prices a gate's saving as (1 - duty) times its flops' clock-pin and
leaf-wire energy, less the gate's own energy and its enable logic, with the
energies of signoff_full_8 (0.0493 pJ a flop and cycle, the gate 0.0148 pJ,
0.0152 pJ more while open, an OR gate of enable logic 0.0141 pJ a
transition). A gate pays for itself from 1 flop at duty 0, 2 at 0.5 and 8 at
0.9 (14 at 0.9 with the Liberty's clock-pin energy). The load share of an
ungated register is a lower bound on any enable's duty, so its saving is an
upper bound.

On release 1.2, the ten gates saved 4.9, 7.4 and 8.1 mW (virus, workload,
idle), and gating every register that pays would save up to 30.6, 33.0 and
39.4 mW more. The window's entries, the output queue's 20 records, pair_gen's
queue, the counter banks' queues and pipelines, the lane FIFOs' prefetch and
read registers, the merge's heads and successors, the sector totals, the
frame timer and the register file headed the list. The lane receive side
loads on every link cycle, because every slot carries an item, and has no
enable to gate.

The gates of the RTL, with their enable duty from the same bench runs and
the estimated saving (``make gating-estimate`` on commit 57b3c05's RTL with
synthesis sizes, priced with signoff_full_8; flops per instance):

=====================================  =====  ===========  ====================  ======================
Group                                  Gates  Flops each   Duty v / w / i        Saving mW v / w / i
=====================================  =====  ===========  ====================  ======================
window entry slots                     28     28 to 52     0.50 / 0.50 / 0       2.79 / 2.79 / 5.70
window range inputs, stage 2 and 3,    5      56 to 160    0.50 / 0.50 / 0       1.47 / 1.47 / 2.96
match
window arrival copies                  2      40, 62       0.50 / 0.50 / 0       0.25 / 0.25 / 0.50
out_queue pair and rate records        20     64           0.01 / 0.01 / 0       6.18 / 6.22 / 6.26
pair_gen queue slots and record        9      89, 77       0.03 to 0.60 / 0.13   3.53 / 3.82 / 3.87
                                                           / 0
counter bank queue slots x4            32     27           0.03 / 0.02 / 0       4.06 / 4.13 / 4.19
counter bank read, stages, retired x4  16     29 to 74     0.37 / 0.17 / 0       2.38 / 3.18 / 3.83
lane FIFO prefetch, read, upper x4     16     29 to 61     0.06 to 0.25          3.18 / 3.18 / 3.18
merge heads and successors             8      61           0.13 / 0.13 / 0.13    2.08 / 2.08 / 2.08
merge timestamp                        1      40           0.50 / 0.51 / 0.50    0.10 / 0.09 / 0.10
sector counters and totals             10     25, 32       0.06 to 0.17 / 0      1.16 / 1.21 / 1.28
frame timer                            2      120, 62      0 / 0 / 0             0.89 / 0.89 / 0.89
register file                          3      86, 64, 32   0 to 0.39 / 0 / 0     0.83 / 0.89 / 0.89
SPI data and read                      2      26, 32       0 / 0 / 0.21          0.17 / 0.16 / 0.16
out_tx remaining beats                 1      48           1.0 / 0.67 / 0        0.00 / 0.08 / 0.23
estimator, MBIST, collars (release     10     77 to 640    1.0 / 0.23 / 0        4.91 / 7.35 / 8.07
1.2)
total                                  165    9,224        -                     34.0 / 37.8 / 44.2
=====================================  =====  ===========  ====================  ======================

The registers left ungated would save at most 3.8, 3.9 and 4.2 mW more
(lane receive side, synchronizers, pointers, flags and the frame timer's
length). Against release 1.2's gates the new ones save 29.1, 30.4 and
36.1 mW, which predicts a core of 61.5 mW (virus), 41.9 mW (workload, 42%
below release 1.2) and 20.2 mW (idle, 64% below), before the gates' own
tree and the removed enable multiplexers, which the estimate leaves out.
The estimate put both targets of the release (15% and 40%) within reach.
The estimate of release 1.2's registers came before the gated RTL; the
estimate of the gated RTL's own gates ran on its first synthesis while the
first trial layout of that RTL was being built, and is committed here with
the result.

Result
------

Layout run routing_9 carries the 165 gates, each placed at the middle of its
flops before the tree is built. ``make power-loads`` ran on its build after
sign-off run signoff_full_9, with the same configuration copies and windows:

========  =====================  ======================  ==========  ==========
Load      Core, release 1.2      Core, release 1.3       Change      Target
========  =====================  ======================  ==========  ==========
virus     90.64 mW (147.11 all)  63.33 mW (123.22 all)   -30.1%      not above
workload  72.33 mW               43.33 mW                -40.1%      -15%
idle      56.33 mW               17.40 mW                -69.1%      -40%
========  =====================  ======================  ==========  ==========

By kind, release 1.3 (mW; release 1.2 in the table above):

========  =====  ==========  ==========  ========  =============  =====  =======
Load      Core   Clock tree  Reg. clock  Reg.      Combinational  SRAMs  Leakage
                             pins        data
========  =====  ==========  ==========  ========  =============  =====  =======
virus     63.33  9.28        13.47       6.06      5.22           29.23  0.07
workload  43.33  7.88        10.19       4.92      3.59           16.67  0.07
idle      17.40  5.05        5.71        0.75      0.61           5.21   0.07
========  =====  ==========  ==========  ========  =============  =====  =======

The register clock pins fell from 36.0 to 13.5 mW on the virus load and from
36.8 to 5.7 mW in the idle interval, and the clock tree from 12.8 to 5.1 mW
there. Register data rose by 1.2 mW on the virus load, because the gated
registers' flops now take their data straight from the logic, without the
enable multiplexer that held it. The pads rose from 56.47 to 59.89 mW on the
virus load, mostly in the 30 mA out_clk cell. By unit, release 1.2 against
release 1.3 in mW:

==================  ===============  ===============  ===============
Unit                Virus            Workload         Idle
==================  ===============  ===============  ===============
u_window            10.35 to 6.65    10.39 to 6.76    8.10 to 0.18   
u_pair_gen          3.65 to 1.08     3.34 to 0.69     3.57 to 0.24   
u_counter_bank x4   8.04 to 3.06     7.52 to 1.72     7.44 to 0.52   
u_bank x4 (SRAMs)   23.70 to 23.74   11.36 to 11.38   0.18 to 0.18   
u_out_queue         5.00 to 0.81     4.90 to 0.29     5.51 to 0.11   
u_out_tx            0.55 to 0.58     0.44 to 0.40     0.28 to 0.08   
u_merge             2.38 to 0.69     2.35 to 0.71     2.32 to 0.52   
u_lane_fifo x4      4.90 to 2.67     4.82 to 2.66     4.96 to 2.40   
u_lane x4 (SRAMs)   5.74 to 5.74     5.49 to 5.48     5.10 to 5.10   
u_lane_rx x4        2.48 to 2.52     2.12 to 2.14     1.83 to 1.85   
u_estimator         2.90 to 2.87     0.69 to 0.66     0.00 to 0.00   
u_frame_timer       1.10 to 0.33     1.08 to 0.33     1.07 to 0.30   
u_sector_totals     1.13 to 0.15     1.08 to 0.10     1.12 to 0.02   
u_regfile           0.90 to 0.19     0.88 to 0.12     0.84 to 0.10   
u_spi_slave         0.18 to 0.04     0.15 to 0.02     0.17 to 0.04   
u_reset_ctrl        0.11 to 0.11     0.11 to 0.11     0.11 to 0.11   
muxes, mbist, pmon  0.01 to 0.01     0.01 to 0.01     0.01 to 0.01   
top-level cells     17.52 to 12.10   15.62 to 9.73    13.71 to 5.63  
core                90.64 to 63.33   72.33 to 43.33   56.33 to 17.40 
==================  ===============  ===============  ===============

The bank SRAMs draw 0.18 mW in the idle interval against 23.74 mW on the
virus load: every SRAM port is enabled only on an access, which the bench
cannot show (surviving mutant 29 of release 1.2, a bank's SRAM enabled on
every cycle). The lane SRAMs draw 5.1 mW even there, since the markers keep
every lane's FIFO written and read. The lane receive side is ungated and
unchanged.

The estimate predicted cores of 61.5, 41.9 and 20.2 mW; the layout gave
63.3, 43.3 and 17.4 mW. It left out the gated branches' own clock buffers,
the enable logic's wires and the removed multiplexers; the idle interval came
out 2.8 mW lower than predicted, because the removed multiplexers and the
smaller tree above the gates count most where nothing loads, and the virus
and workload loads 1.8 and 1.4 mW higher, where the gates open and their
branches' buffers switch.

Gating slack
------------

``make gating-slack`` times setup and hold at the 165 gates' enable pins
again in the database, parasitics and constraints of signoff_full_9, one
mode and corner a session (sign-off's slack check covers these checks too,
and passed):

========  ============  ============  ======================================
Mode      Setup, slow   Hold, fast    Worst enable
========  ============  ============  ======================================
func      +1.304 ns     +0.301 ns     pair_gen queue slot 3 (setup), lane
                                      FIFO 2's upper word (hold)
mbist     +1.304 ns     +0.301 ns     as func
shift     +31.304 ns    +0.301 ns     as func, at the 40 ns shift period
capture   +27.507 ns    +0.301 ns     SPI data shift (setup), as func (hold)
========  ============  ============  ======================================

Setup at the fast corner and hold at the slow corner have more margin in
every mode (+6.200 and +0.851 ns in func).


Clock tree and hold cells
-------------------------

The tree is built through the gates, each placed at the middle of its flops
(layout run routing_9). The routed clock report gives a core skew of
0.268 ns at slow (insertion 1.976 to 2.243 ns, mean 2.129 ns) against
0.273 ns in routing_8 (2.185 to 2.459 ns), the lane capture branch 0.574 ns
at most (0.578 ns), the other link registers 0.285 ns of skew and the SPI
registers 0.043 ns. Both stay within the project's 0.3 ns and 0.6 ns targets
(``make check-targets`` in the record run).

``make hold-cells`` on routing_9 with the power of signoff_full_9, against
routing_8 with signoff_full_8:

==============  ===========  ===========
Stage           routing_8    routing_9
==============  ===========  ===========
clock tree      764          1,021
global route    421          935
ECO             121          305
total           1,306        2,261
area            14,096 um2   21,375 um2
virus power     0.52 mW      0.51 mW
==============  ===========  ===========

The hold cells grew by 955. Short copies from one gated branch to another,
such as each window entry slot into the next, the merge's successor into
its head and the lane FIFOs' prefetch entries, now cross between the
subtrees of different gates, whose arrivals differ more than neighbouring
leaves of one tree did. Their power stayed at 0.5 mW, since most of them sit
behind gates that are closed most of the time. One gate for a whole shift
register would take these paths back into one subtree; that was not tried.


Area and cells
--------------

=========================  =============  =============
Figure                     Release 1.2    Release 1.3
=========================  =============  =============
cells after synthesis      57,773         43,367
registers                  10,458         10,458
clock gates                10             165
standard cells after       1,100,541 um2  981,803 um2
synthesis, scan flops
cell area of the layout    1,233,533 um2  1,148,586 um2
wire length                4,511,290 um   4,268,965 um
hold cells                 1,306          2,261
die                        9,394,225 um2  9,394,225 um2
=========================  =============  =============

Cells, cell area and wire length are sign-off's figures (signoff_full_8 and
signoff_full_9).

The gated registers lost their enable multiplexers, which accounts for most
of the 14,406 cells fewer after synthesis. The die is the RTL freeze's, so
the floorplan now starts at 50.96% utilization against 53.20%.


Not done or not checked
-----------------------

* Power is the sign-off's figure at the typical corner in the func mode,
  with OpenSTA's reading of the flops' clock-pin groups, which counts a held
  flop's clock pin about twice the Liberty's energy (Release 1.2 above). The
  comparison holds both releases to the same reading.
* The idle interval holds no estimator pass, since no frame ends in it.
* Glitch power is not counted (sign-off's own note), and the gated clocks'
  enables are timed but not simulated with delays.
* The bench was locked for this release, so the surviving mutants of the
  gated RTL got no new test (verification document).

Release 1.4
-----------

Release 1.4 gives the registers that load on the same condition one gate:
the window's 28 entry slots, cycle 2 registers and range groups (31 gates on
the qualified arrival) and each counter bank's read data with its stage2
register (commit 63299a1), which leaves 131 gates. The enables are the same,
so the gated registers load as before. ``make power-loads`` on layout run
routing_10 (core power, typical corner, func mode):

========  ============  ============  ==========================================
Load      routing_9     routing_10    Clock tree, register clock pins (routing_10)
========  ============  ============  ==========================================
virus     63.33 mW      62.51 mW      8.71 mW, 13.48 mW
workload  43.33 mW      42.55 mW      7.30 mW, 10.20 mW
idle      17.40 mW      17.29 mW      4.97 mW, 5.71 mW
========  ============  ============  ==========================================

The hold cells between the gated subtrees, the reason for the change, are in
run record Layout run routing_10.
