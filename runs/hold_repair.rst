Hold repair in the ECO stage of routing_5
=========================================

The ECO stage of layout run routing_5 repaired hold to the 0.1 ns margin on
the routed database and inserted 760 cells, 758 of them sg13g2_buf_1, while
worst hold went from 0.064 to 0.139 ns at the fast corner and from 0.127 to
0.313 ns at the slow corner::

  [INFO RSZ-0046] Found 52 endpoints with hold violations.
      final |      91 |     760 |  ...  |   0.137 |   0.000 | u_lane_fifo1.u_sync_frame_error.q\[0\]$_DFF_PN0_/SCD
  [INFO RSZ-0032] Inserted 760 hold buffers.

``make hold-endpoints`` lists the endpoints below the margin at the fast
corner in every mode, with the fast libraries alone loaded, and counts the
cells that a later database has on each path. It ran on copies of the
9_detail_route and 10_eco databases of routing_5, with the same extraction as
the ECO stage. Loaded together with the slow corner, as in the ECO stage, the
fast scenes give the same 188 rows, so the mixing of corners plays no part
here.

Endpoints
---------

The 52 endpoints are all on the lane SRAMs or on scan data pins of the SRAM
collars. Each appears below with its worst mode. Skew is the clock arrival at
the SRAM or flop clock pin minus that at the launching flop, and the data
delay is the data arrival minus the launching clock.

========================================  ====  ======  =========  ===========  ==========  =====  =====
Kind (pins)                               Ends  Slack   Hold       Skew         Data delay  Cells  Slack
                                                before  required                                   after
========================================  ====  ======  =========  ===========  ==========  =====  =====
Lane SRAM write data (A_DIN)              24    0.072   0.32-0.37  -0.18/-0.16  0.24-0.30   26     0.148
Lane SRAM BIST (A_BIST_DIN, B_BIST_ADDR)  15    0.081   0.32-0.38  +0.06        0.46-0.52   4      0.162
Lane SRAM read address (B_ADDR)           3     0.064   0.31-0.34  +0.10/+0.12  0.47-0.53   2      0.177
Collar flops, scan data (SCD, shift)      10    0.087   -0.09      +0.13/+0.16  0.14-0.17   19     0.149
========================================  ====  ======  =========  ===========  ==========  =====  =====

Times are in ns at the fast corner. The cells column counts cells inserted on
the listed path. The ECO also resized 91 cells, 73 of them delay cells made
slower, which the count leaves out. No bank SRAM pin and no functional flop
input was below the margin.

Cause
-----

The lane SRAMs need 0.31 to 0.38 ns of hold in their fast view, which the
flops that drive them do not cover with clock-to-output and wire alone. At
the read address the SRAM clock pin also arrives 0.10 to 0.12 ns after the
FIFO pointer flops, and at the BIST pins 0.06 ns after the collar flops. At
the write data pins the SRAM clock is 0.16 to 0.18 ns early, which helps,
but the paths from the assembly registers are only 0.24 to 0.30 ns long.

The hold tables of the SRAM are indexed by clock slew and data slew, and the
requirement falls as the data slew grows. For B_ADDR[5] of u_lane1 (clock
slew 0.046 ns), the fast view gives:

==================  =====  =====  =====  =====  =====
Data slew (ns)      0.02   0.05   0.057  0.10   0.20
==================  =====  =====  =====  =====  =====
Hold required (ns)  0.359  0.334  0.327  0.293  0.208
==================  =====  =====  =====  =====  =====

A sharper data edge therefore raises the requirement. A sharper clock edge
lowers it: at a clock slew of 0.02 ns it is 0.304 ns, and at 0.15 ns it is
0.415 ns. The kit has no SRAM view at -40 C, so the gap to the -55 C of the
fast view was not measured. The requirement grows toward the slower corners
(0.327 fast, 0.509 typical and 0.837 ns slow at the same slews), so a -40 C
view would probably ask for a little more, not less.

The 52 endpoints missed the margin by 0.036 ns at most, and their paths
received 51 of the 760 cells. The other cells went to about 650 endpoints
that already met 0.1 ns at the fast corner, most of them scan data pins with
0.10 to 0.20 ns of slack, because the place-and-route tool's hold repair
also pads ends that meet the margin narrowly unless it is told to repair
missed ends only. That padding is what raised
slow hold to 0.313 ns.

Trials
------

The repair of the ECO stage was run again in scratch sessions on the
9_detail_route database of routing_5, with the same constraints, extraction
and margin. The figures after repair rest on estimated wires for the touched
nets, because no trial was routed.

==============================================  ========  =========  =========
Trial                                           Inserted  Fast hold  Slow hold
==============================================  ========  =========  =========
As the ECO stage, both corners                  757       0.137      0.326
As the ECO stage, fast corner alone             739       0.137      not run
Missed ends only, both corners                  27        0.101      0.209
SRAM clock leaf buffers at sg13g2_buf_8         674       0.128      0.311
Both of the above                               17        0.101      0.199
==============================================  ========  =========  =========

Sizing the 14 leaf buffers that drive SRAM clock pins to sg13g2_buf_8 raised
fast hold before repair from 0.064 to 0.075 ns and cut the endpoints below the
margin from 52 to 22. Setup at both corners did not move (0.795 ns slow).
One of these buffers (clkbuf_leaf_355) was an sg13g2_buf_16 and was made
smaller in the trial, whereas the fix below sizes up only.

Fix
---

The hold repair of the ECO stage should add cells only at ends that miss the
margin, through a setting of the tool layer, since the option is not an
OpenROAD one. The clock tree stage can then size the leaf buffers of the SRAM
clock pins up to sg13g2_buf_8 after the tree is built, before its own hold
repair.

Not checked: detailed routing, DRC and sign-off timing of the trials, the
clock slew and capacitance limits of the resized leaf buffers at the slow
corner, and the hold repair of the clock tree stage with either change.

Endpoints of routing_5
----------------------

Every endpoint of routing_5 below 0.1 ns at the fast corner before the ECO,
with its worst mode (``make hold-endpoints`` on copies of routing_5's
9_detail_route and 10_eco databases). Data slew is at the endpoint pin, hold
the library's requirement there at that data slew and the clock pin's slew,
and the clock columns give the arrival at the endpoint's clock pin (for an
SRAM its CLK pin) and at the launching flop's. Times in ns.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Mode
     - Slack
     - Data slew
     - Hold
     - Clock at endpoint
     - Clock at launch
     - Cells added
     - Slack after
   * - ``u_bank1.u_collar.dout_stage[32]$_DFF_P_/SCD``
     - shift
     - 0.097
     - 0.050
     - -0.092
     - 0.855
     - 0.693
     - 2
     - 0.182
   * - ``u_bank1.u_collar.dout_stage[33]$_DFF_P_/SCD``
     - shift
     - 0.097
     - 0.054
     - -0.093
     - 0.853
     - 0.689
     - 2
     - 0.190
   * - ``u_bank1.u_collar.macro_addr[5]$_DFF_P_/SCD``
     - shift
     - 0.097
     - 0.054
     - -0.093
     - 0.851
     - 0.688
     - 2
     - 0.207
   * - ``u_bank1.u_collar.macro_addr[8]$_DFF_P_/SCD``
     - shift
     - 0.098
     - 0.050
     - -0.092
     - 0.855
     - 0.694
     - 2
     - 0.177
   * - ``u_bank1.u_collar.macro_data[33]$_DFF_P_/SCD``
     - shift
     - 0.087
     - 0.041
     - -0.091
     - 0.854
     - 0.693
     - 2
     - 0.168
   * - ``u_bank2.u_collar.macro_data[49]$_DFF_P_/SCD``
     - shift
     - 0.096
     - 0.053
     - -0.092
     - 0.852
     - 0.695
     - 2
     - 0.178
   * - ``u_bank2.u_collar.macro_data[54]$_DFF_P_/SCD``
     - shift
     - 0.098
     - 0.050
     - -0.091
     - 0.852
     - 0.696
     - 2
     - 0.181
   * - ``u_lane1.u_collar.dout_stage[5]$_DFF_P_/SCD``
     - shift
     - 0.090
     - 0.031
     - -0.089
     - 0.836
     - 0.709
     - 2
     - 0.169
   * - ``u_lane3.u_collar.macro_data[14]$_DFF_P_/SCD``
     - shift
     - 0.100
     - 0.030
     - -0.089
     - 0.831
     - 0.697
     - 1
     - 0.149
   * - ``u_lane3.u_collar.macro_data[15]$_DFF_P_/SCD``
     - shift
     - 0.096
     - 0.026
     - -0.088
     - 0.831
     - 0.697
     - 2
     - 0.186
   * - ``u_lane0.u_mem/B_ADDR[0]``
     - func
     - 0.098
     - 0.048
     - 0.338
     - 0.790
     - 0.682
     - 1
     - 0.177
   * - ``u_lane1.u_mem/B_ADDR[1]``
     - func
     - 0.095
     - 0.076
     - 0.312
     - 0.787
     - 0.672
     - 0
     - 0.225
   * - ``u_lane1.u_mem/B_ADDR[5]``
     - func
     - 0.064
     - 0.057
     - 0.327
     - 0.787
     - 0.688
     - 1
     - 0.189
   * - ``u_lane0.u_mem/A_BIST_DIN[0]``
     - func
     - 0.091
     - 0.041
     - 0.374
     - 0.791
     - 0.729
     - 0
     - 0.248
   * - ``u_lane0.u_mem/A_BIST_DIN[10]``
     - func
     - 0.098
     - 0.052
     - 0.364
     - 0.791
     - 0.730
     - 0
     - 0.210
   * - ``u_lane0.u_mem/A_BIST_DIN[11]``
     - func
     - 0.085
     - 0.045
     - 0.370
     - 0.791
     - 0.731
     - 0
     - 0.244
   * - ``u_lane0.u_mem/A_BIST_DIN[12]``
     - func
     - 0.088
     - 0.043
     - 0.372
     - 0.791
     - 0.731
     - 0
     - 0.257
   * - ``u_lane0.u_mem/A_BIST_DIN[13]``
     - func
     - 0.095
     - 0.059
     - 0.359
     - 0.791
     - 0.731
     - 0
     - 0.204
   * - ``u_lane0.u_mem/A_BIST_DIN[14]``
     - func
     - 0.093
     - 0.043
     - 0.373
     - 0.791
     - 0.730
     - 1
     - 0.162
   * - ``u_lane0.u_mem/A_BIST_DIN[1]``
     - func
     - 0.081
     - 0.046
     - 0.370
     - 0.791
     - 0.729
     - 0
     - 0.245
   * - ``u_lane0.u_mem/A_BIST_DIN[20]``
     - func
     - 0.092
     - 0.047
     - 0.369
     - 0.791
     - 0.728
     - 1
     - 0.182
   * - ``u_lane0.u_mem/A_BIST_DIN[22]``
     - func
     - 0.088
     - 0.044
     - 0.371
     - 0.791
     - 0.730
     - 0
     - 0.219
   * - ``u_lane0.u_mem/A_BIST_DIN[24]``
     - func
     - 0.100
     - 0.053
     - 0.363
     - 0.791
     - 0.726
     - 0
     - 0.220
   * - ``u_lane0.u_mem/A_BIST_DIN[27]``
     - func
     - 0.097
     - 0.050
     - 0.367
     - 0.791
     - 0.729
     - 0
     - 0.261
   * - ``u_lane0.u_mem/A_BIST_DIN[3]``
     - func
     - 0.091
     - 0.041
     - 0.374
     - 0.791
     - 0.729
     - 0
     - 0.252
   * - ``u_lane0.u_mem/A_BIST_DIN[4]``
     - func
     - 0.090
     - 0.054
     - 0.363
     - 0.791
     - 0.729
     - 0
     - 0.215
   * - ``u_lane0.u_mem/A_BIST_DIN[6]``
     - func
     - 0.091
     - 0.038
     - 0.376
     - 0.791
     - 0.729
     - 0
     - 0.249
   * - ``u_lane0.u_mem/B_BIST_ADDR[1]``
     - func
     - 0.097
     - 0.069
     - 0.319
     - 0.790
     - 0.732
     - 2
     - 0.186
   * - ``u_lane0.u_mem/A_DIN[29]``
     - func
     - 0.093
     - 0.057
     - 0.362
     - 0.504
     - 0.671
     - 1
     - 0.242
   * - ``u_lane1.u_mem/A_DIN[0]``
     - func
     - 0.083
     - 0.064
     - 0.327
     - 0.504
     - 0.660
     - 2
     - 0.160
   * - ``u_lane1.u_mem/A_DIN[10]``
     - func
     - 0.093
     - 0.048
     - 0.369
     - 0.504
     - 0.670
     - 1
     - 0.171
   * - ``u_lane1.u_mem/A_DIN[12]``
     - func
     - 0.092
     - 0.047
     - 0.370
     - 0.504
     - 0.670
     - 0
     - 0.274
   * - ``u_lane1.u_mem/A_DIN[1]``
     - func
     - 0.082
     - 0.069
     - 0.323
     - 0.504
     - 0.660
     - 2
     - 0.160
   * - ``u_lane1.u_mem/A_DIN[2]``
     - func
     - 0.091
     - 0.062
     - 0.329
     - 0.504
     - 0.660
     - 2
     - 0.174
   * - ``u_lane1.u_mem/A_DIN[3]``
     - func
     - 0.072
     - 0.063
     - 0.328
     - 0.504
     - 0.659
     - 2
     - 0.148
   * - ``u_lane1.u_mem/A_DIN[4]``
     - func
     - 0.085
     - 0.049
     - 0.368
     - 0.504
     - 0.659
     - 2
     - 0.152
   * - ``u_lane2.u_mem/A_DIN[14]``
     - func
     - 0.083
     - 0.050
     - 0.366
     - 0.489
     - 0.672
     - 2
     - 0.168
   * - ``u_lane2.u_mem/A_DIN[16]``
     - func
     - 0.098
     - 0.052
     - 0.364
     - 0.489
     - 0.673
     - 2
     - 0.197
   * - ``u_lane2.u_mem/A_DIN[20]``
     - func
     - 0.073
     - 0.064
     - 0.354
     - 0.489
     - 0.671
     - 1
     - 0.157
   * - ``u_lane2.u_mem/A_DIN[24]``
     - func
     - 0.074
     - 0.047
     - 0.368
     - 0.489
     - 0.670
     - 0
     - 0.166
   * - ``u_lane2.u_mem/A_DIN[27]``
     - func
     - 0.096
     - 0.045
     - 0.370
     - 0.489
     - 0.669
     - 1
     - 0.175
   * - ``u_lane2.u_mem/A_DIN[30]``
     - func
     - 0.100
     - 0.053
     - 0.363
     - 0.489
     - 0.668
     - 1
     - 0.166
   * - ``u_lane2.u_mem/A_DIN[31]``
     - func
     - 0.091
     - 0.043
     - 0.372
     - 0.489
     - 0.669
     - 1
     - 0.174
   * - ``u_lane2.u_mem/A_DIN[8]``
     - func
     - 0.078
     - 0.060
     - 0.358
     - 0.489
     - 0.669
     - 2
     - 0.176
   * - ``u_lane3.u_mem/A_DIN[10]``
     - func
     - 0.094
     - 0.045
     - 0.369
     - 0.493
     - 0.667
     - 0
     - 0.226
   * - ``u_lane3.u_mem/A_DIN[20]``
     - func
     - 0.075
     - 0.046
     - 0.368
     - 0.493
     - 0.674
     - 0
     - 0.157
   * - ``u_lane3.u_mem/A_DIN[23]``
     - func
     - 0.081
     - 0.048
     - 0.366
     - 0.493
     - 0.675
     - 0
     - 0.158
   * - ``u_lane3.u_mem/A_DIN[25]``
     - func
     - 0.090
     - 0.052
     - 0.363
     - 0.493
     - 0.676
     - 0
     - 0.219
   * - ``u_lane3.u_mem/A_DIN[26]``
     - func
     - 0.100
     - 0.047
     - 0.367
     - 0.493
     - 0.676
     - 0
     - 0.228
   * - ``u_lane3.u_mem/A_DIN[29]``
     - func
     - 0.087
     - 0.048
     - 0.366
     - 0.493
     - 0.676
     - 0
     - 0.216
   * - ``u_lane3.u_mem/A_DIN[30]``
     - func
     - 0.096
     - 0.045
     - 0.369
     - 0.493
     - 0.676
     - 2
     - 0.171
   * - ``u_lane3.u_mem/A_DIN[6]``
     - func
     - 0.085
     - 0.050
     - 0.365
     - 0.493
     - 0.669
     - 2
     - 0.157

After the fix (routing_7)
-------------------------

The flow now gives the SRAM clock pins buf_8 leaf buffers and mends hold on
the routed database only at endpoints below the margin. The margin is
0.15 ns: layout run routing_6 (margin 0.11 ns) reached 0.111 ns in the flow,
but sign-off read its lane SRAM pins at 0.083 ns before the grid ECO, because
the flow extracts at nominal capacitance for the fast corner as well. In
layout run routing_7, built by ``make signoff`` in a clean checkout of commit
d3f155d, the ECO stage inserted 103 hold cells, against 760 in routing_5, and
``make hold-endpoints`` on the same databases lists 119 endpoints below
0.15 ns in every mode at the fast corner:

====================================  ====  ======  ===========  =====  ======
Kind                                  Ends  Slack   Hold         Cells  Slack
                                            before  required            after
====================================  ====  ======  ===========  =====  ======
Lane SRAM write data (A_DIN)          5     0.134   0.34-0.36    2      0.180
Lane SRAM BIST                        8     0.138   0.13-0.37    4      0.172
Lane SRAM read address (B_ADDR)       3     0.092   0.29-0.31    0      0.169
Bank SRAM BIST (A_BIST_DIN)           4     0.142   0.39-0.40    0      0.265
Flops, functional data (D)            16    0.121   -0.10-0.09   16     0.165
Flops, scan data (SCD)                83    0.124   -0.10-0.08   73     0.166
====================================  ====  ======  ===========  =====  ======

Slacks are at the fast corner in ns. A short data path from a neighbouring
flop needs one cell; the SRAM pins need one or none, since resizing the
driver was enough where no cell was added. The stages before routing repair
hold to the same margin with the default padding: the clock tree stage
inserted 2,044 hold cells and global routing 382, against 1,719 and 206 in
routing_5 with a margin of 0.1 ns. Those endpoints were not listed or studied
here.
