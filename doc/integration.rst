Ascolite-CP integration notes
=============================

Ascolite-CP is handed to chip integration as one finished die, ``ascolite``,
in IHP SG13G2. The die is square, 3,019 um on a side (9,114,361 um2), with a
core of 2,258.4 x 2,256.66 um, 96 pads in four rows between corner cells, a
seal ring, metal fill and a 70 x 70 um bond pad (bondpad_70x70) directly
outside every pad cell, 70 um inside the seal ring (layout run routing_13).
The east row's 29 pads stand at an 81 um pitch, so its bond pads are 11 um
apart. The function is given in the Ascolite-CP specification, and what is
seen at the ports and registers in the Ascolite-CP interface reference.

Hand-off views
--------------

``make handoff LAYOUT_RUN=NAME SIGNOFF_RUN=NAME`` gathers the views from the
final layout (``build/flow``) and from the whole sign-off run of that layout
(``build/signoff/full``) into ``build/handoff``, which it empties first. It
draws the drop maps and writes the hot-spot log itself, from that sign-off
run and the drop analysis before the grid ECO, and the log records the
SHA-256 of the GDS, the database and the sign-off report that it describes.
The target fails on any missing input, when the GDS or the database differs
from the files that the sign-off report names as its inputs, and when the
hot-spot log names another database. ``HANDOFF_OTHER_SIGNOFF=1`` hands off a
layout and report that differ anyway and records the mismatch in the
manifest. The manifest names the layout run, the sign-off run and the commit,
and gives every path relative to the checkout. ``make handoff-docs`` then
copies the maps and the log, checked against the manifest, into ``doc/`` and
``runs/``.

==================================  ===========================================
File                                Contents
==================================  ===========================================
``gds/ascolite.gds``                final layout with seal ring, fill and bond
                                    pads
``netlist/ascolite.v``              final netlist without supply pins
``netlist/ascolite_power.v``        final netlist with supply pins
``spef/ascolite_CORNER.spef``       parasitics extracted by the sign-off run,
                                    one file per corner
``sdc/ascolite_MODE.sdc``           constraints of each mode, with the files
                                    that the mode sources written in place
``lef/ascolite.lef``                abstract of the die from the sign-off
                                    database, with every used layer blocked
``lib/ascolite_CORNER.lib``         timing view of the func mode at one corner
``ir/ir_VDD.png``,                   static drop maps of both core rails at
``ir/ir_VSS.png``                   1.25 times the power-virus power, with
                                    ``ir/ir_VDD_before.png`` and the other
                                    maps before and after the grid ECO
``hotspot_log.rst``                 hot spots of the final layout, with their
                                    drop before and after
``signoff/report.json``             report of the whole sign-off run, with a
                                    text excerpt in ``signoff/excerpt.txt``
``MANIFEST.txt``                    commit, source and SHA-256 of every file
==================================  ===========================================

The corners are slow_1p08V_125C (maximum RC), typ_1p20V_25C (nominal RC) and
fast_1p32V_m40C (minimum RC). The LEF, Liberty and SDC files carry the commit
of the hand-off in their first line.

Each timing view is written in an OpenROAD session of its own, from the
func-mode constraints with propagated clocks and the sign-off parasitics of
its corner. With several corners loaded in one session, the fast view would
take the slow corner's delays and hide hold misses at the next level. The
constraints that the views read hold no driving cell, which would otherwise
be counted into every arc. The SDC files themselves keep ideal clocks, as the
constraints of the project do, and a routed analysis sets them propagated.

Pads and bonding
----------------

Every pad is 80 um wide and 180 um deep. Rows run from the south end of the
west and east sides and from the west end of the north and south sides.
Positions are in um from the lower-left corner of the die. Inputs use
sg13g2_IOPadIn, out_clk uses sg13g2_IOPadOut30mA and every other output
sg13g2_IOPadOut16mA. The constraints of every mode put 10 pF on every
output.

There are two supply domains:

======  ===============  ============  ===================================
Domain  Nets             Pads          Sign-off corners (slow, typ, fast)
======  ===============  ============  ===================================
core    VDD, VSS         6 and 6       1.08 V, 1.20 V, 1.32 V
I/O     IOVDD, IOVSS     10 and 10     3.0 V, 3.3 V, 3.6 V
======  ===============  ============  ===================================

Every signal pad switches in the I/O domain. The drop analysis feeds each core
rail at all six of its pads (run record Supply drop and hot spots), so every
VDD and VSS pad must be bonded.

The east row carries the output bus with four IOVDD and IOVSS pairs among its
18 bus outputs, and no I/O supply pad is the nearest one for more than five
of them. All 18 can switch on one edge, out_clk included. The bounce rule of
the specification (I/O supplies and output switching) assumes at most 3 nH
from each IOVDD and IOVSS pad to the board's planes, about 2 mm of bond wire
and 1 nH of lead, which a QFN or a wire-bonded BGA with short wires gives and
a leaded QFP usually does not. The transistor-level run of the whole pad ring
of layout run routing_13 (``make check-io-bounce-spice`` in the own checks
of sign-off run signoff_full_13) gives 0.182 V on a quiet low output at 3 nH at the fast
corner, within the specification's 0.4 V, and stays within it up to 6 nH, the end of the check's sweep (about 11 nH in an extended sweep of the same ring on release 1.4's layout). The ring ties the
supply pads together, so the bus shares every IOVSS and IOVDD pad; the ring's
own inductance is not in that run, and with an estimated 0.7 nH per mm of
rail the quiet output rose to 0.25 V on release 1.4's layout. The die's own
IOVSS rail rises 0.391 V and IOVDD falls 0.237 V at 3 nH. The package and board must give every
IOVDD and IOVSS pad its own bond wire and ball, with at most 3 nH on each
path, and decoupling between IOVDD and IOVSS close to each pair of the east
row; down bonds or a second wire on each east-row supply pad lower the rails'
bounce.

The lane inputs switch at a single trip point, without hysteresis, set by an
inverter on the core supply: 0.56 V at slow, 0.59 V typical and 0.61 V fast,
above the local core VSS. This is below the 0.8 V VIL of 3.3 V LVCMOS, so a
lane driver must hold its low level at or below 0.4 V at the pad, which
leaves 0.16 V at the slow corner. The package must bring IOVSS and VSS to
the board's ground by separate paths, joined only on the board's ground
plane. On the same ring deck the lane inputs keep at least 0.137 V
while the east row switches with a package plane that joins the two through
1 nH to the board (``make check-lane-input-margin`` in the own checks of
signoff_full_13), but such a
plane adds its bounce to the bus's, and a quiet bus output then rises
0.403 V at 1 nH at the fast corner, above the 0.4 V of the bounce
rule (run record I/O supplies and output switching, section Pad ring from
the layout). The I/O ring's own drop was below 0.2 mV at the virus run's
mean current on release 1.2's layout (``make check-io-bounce`` on
routing_8), and the sign-off's drop analysis does not cover the I/O rails.

The 10 pF board load lies above the Liberty max_capacitance of
sg13g2_IOPadOut16mA at every corner (2.095 pF slow, 4.213 pF typical,
6.496 pF fast). Sign-off accepts the output pads' pins under a written
exception, because the cells' delay tables reach 15 and 30 pF, and times the
bus with them at 10 pF. Each data and valid output has the 16 mA cell and
out_clk the 30 mA cell; their delays at 50% and at a receiver's VIL and VIH
are in the specification.

The board's receiver is taken as 3.3 V LVCMOS with VIL 0.8 V and VIH 2.0 V.
The bus is timed at those levels as well as at 50%, in func and mbist at the
slow, typical and fast corners (``make check-bus-receiver``), with the worst
slack given in the sign-off status below. The board must keep the load near
10 pF with short traces and no termination to a supply, and route out_clk
with the data.

``make pad-table LAYOUT_RUN=NAME`` writes the table below from the final DEF
of the named layout run. It takes the centres of the bond pads where the
layout has them, and fails on a missing pad, on a pad out of the order of the
floorplan settings, or on a count other than 96.

.. include:: pad_table.rst

Power-up and reset
------------------

rst_n is the only reset that clears every flop, so it must be asserted after
the supplies are up. The specification sets no order between the core and I/O
supplies.

rst_n asserts asynchronously in every domain. Its minimum length is 30 ns,
which covers three cycles of core_clk and link_clk at 100 MHz. The core and
link domains leave reset through two-flop reset synchronizers on their own
clocks, so core_clk and link_clk must run when rst_n rises. The SPI domain is
cleared asynchronously and needs no spi_sclk edge. It has no release
synchronizer, so spi_sclk must be idle while rst_n rises.

=====  ========================================  ==============================
Step   Action                                    Before the next step
=====  ========================================  ==============================
1      supplies up, rst_n low, test_mode and     supplies stable
       scan_en low
2      core_clk and link_clk running, spi_sclk   at least 30 ns of rst_n low
       idle
3      rst_n high                                none
4      counter clear of all 1,024 words in the   STATUS bit 8 reads 0
       four banks (1,024 core cycles, 10.24 us)
5      registers written under a datapath reset  the clear that follows the
       (RESET bit 8 set, then cleared)           datapath reset has ended
6      lane traffic                              none
=====  ========================================  ==============================

The SPI port ignores spi_sclk while rst_n is low and takes transactions as
soon as rst_n is high, during the clear too. A counter read during the clear
is made after it and returns 0. spi_cs_n must be high for at least 100 ns
between transactions.

The lanes are held in reset, and the merge is held, until the clear has
ended. Until then every beat on a lane port is ignored. The four lanes are
enabled at reset (LANE_ENABLE = 0xF). Each lane must already be sending items,
singles or markers, when the clear ends. A lane that is in the merge without an
item that the merge can take for 20 core cycles (0.2 us) is taken out by its
watchdog, which clears its enable bit and sets its watchdog bit in STATUS. A
marker at the head waits for its successor and is no such item. From the end
of the clear until a lane's first item the limit is 32 core cycles (0.32 us),
which covers the release of the lane's link side and its first whole item. The first item that
the merge outputs or drops after the clear, a marker too, starts frame 0.

COINC_WIDTH, DELAY_OFFSET, ENERGY_WINDOW and PAIR_MASK take effect in the next
core cycle, and arrivals already in the pipeline may use either value. Step 5
writes them under a datapath reset, which gives exact results from the first
arrival. A datapath reset is followed by the same 1,024-cycle clear as rst_n.

Clocks and modes
----------------

==========  ======  ======================  ===================================
Clock       Pad     Frequency               Use
==========  ======  ======================  ===================================
core_clk    south   100 MHz, 25 MHz in      merge to output, registers, BIST,
                    shift and capture       FIFO read ports, counter banks
link_clk    west    100 MHz, asynchronous   lane capture and FIFO write ports
spi_sclk    south   up to 10 MHz,           SPI shift register and handshake
                    asynchronous
out_clk     east    as core_clk             forwarded core_clk, output
==========  ======  ======================  ===================================

The board captures each out_data beat on the rising edge of out_clk that
follows its launch.

=======  =========  =======  ===========  ============================
Mode     test_mode  scan_en  core_clk     Use
=======  =========  =======  ===========  ============================
func     0          0        10 ns        normal operation
mbist    0          0        10 ns        memory BIST, started over SPI
shift    1          1        40 ns        scan shift
capture  1          0        40 ns        scan capture pulse
=======  =========  =======  ===========  ============================

test_mode and scan_en must be held low in normal operation. In test mode a
clock mux gives the link and SPI domains core_clk, and every internal reset
follows rst_n.

Scan test
---------

Eight chains, balanced within 5%, are stitched by location, with lockup
latches where a chain changes clock tree. Chain k enters on
lane(k/2)_data[k%2] and leaves on out_data[k], where the output muxes are
selected by test_mode. Once the clock tree is built, the flops of each chain
are regrouped by clock leaf, so the order along a chain is that of the final
netlist and not of the stitching. The lengths below are those of layout run
routing_13, which gave 10,602 flops and 2 lockup latches in all. The clock
gates pass every flop's clock while scan_en is high, so shift reaches every
chain flop; in the capture pulse scan_en is low and the gates follow their
enables, which the capture tests.

=====  ==============  ============  =====
Chain  Scan-in         Scan-out      Flops
=====  ==============  ============  =====
0      lane0_data[0]   out_data[0]   1,326
1      lane0_data[1]   out_data[1]   1,325
2      lane1_data[0]   out_data[2]   1,325
3      lane1_data[1]   out_data[3]   1,325
4      lane2_data[0]   out_data[4]   1,326
5      lane2_data[1]   out_data[5]   1,325
6      lane3_data[0]   out_data[6]   1,325
7      lane3_data[1]   out_data[7]   1,325
=====  ==============  ============  =====

A full load takes 1,326 shift cycles, since the lockup latches add none.
Through the whole test, test_mode is held high, rst_n high, and link_clk and
spi_sclk low.

To shift, scan_en is held high and core_clk runs at 25 MHz. The tester drives
the scan-ins 10 ns after each rising edge of core_clk and strobes out_data[7:0]
10 ns before the next one. spi_cs_n is held high, and spi_mosi and the lane
inputs that carry no scan-in are held low. out_data[15:8], out_valid, out_clk
and spi_miso are not strobed.

The tester changes scan_en like a scan-in, 10 ns after a rising edge of
core_clk, and the next rising edge already sees the new value, so no extra
wait cycle is needed between the last shift and the capture pulse or between
the capture pulse and the first shift. The scan-enable tree reaches every scan
flop and clock gate within 2.11 ns of the port at the slow corner
(layout run routing_13, the flow's routed clock report), and the shift mode of the sign-off times it against
the next edge. A tester that changes scan_en later than 10 ns after the edge
must wait one more cycle.

To capture, scan_en is held low and core_clk gives the capture pulse at the
same 40 ns period. The link, SPI and core domains all run on core_clk
then. The tester applies the lane inputs, spi_mosi and spi_cs_n 10 ns after
the edge and strobes out_data, out_valid, out_clk and spi_miso 10 ns before
the next. Shift and capture are timed at both corners in the sign-off.

Memory BIST
-----------

The BIST runs March C- on all eight SRAMs, the four lane FIFOs in parallel and
the four counter banks in parallel, through their BIST ports at 100 MHz. It
is started and read over SPI.

1. Write 0x0000_0001 to BIST_CTRL (address 0x20). The command byte is 0xA0.
2. The controller asserts the four lane resets and the datapath reset. Lane
   traffic is dropped from then on and the FIFO contents are lost.
3. Read BIST_STATUS (address 0x21, command byte 0x21) until bit 1 (done) is
   set. Bit 0, like STATUS bit 10, reads 1 while the BIST runs.
4. Bit 2 set means a failure. Bits 6:4 then give the first failing memory and
   bits 25:16 its address.
5. The resets are released after the run and the counter banks are cleared.
   The lanes take traffic again once that clear has ended.

===============  ==================================================
Failing memory   SRAM
===============  ==================================================
0 to 3           FIFO of lane 0 to 3 (u_lane0 to u_lane3, 512x32)
4 to 7           counter bank 0 to 3 (u_bank0 to u_bank3, 1024x64)
===============  ==================================================

A write to BIST_CTRL while the BIST runs is ignored. The run acts on the lanes
and the datapath as a datapath reset and four lane resets do, so it also
clears LANE_COUNTS0..3 and PAIR_DROPS.

Registers
---------

Register addresses, reset values and fields are given in the Ascolite-CP
interface reference, section Registers, and the SPI transactions in its
section SPI protocol. The outcome of requests that meet on one register or
resource is given in its section Where requests meet.

Sign-off status
---------------

The final layout is layout run routing_13, built by ``make signoff`` in a
clean checkout of commit 2e630fc with its own empty build folder. Its
sign-off run, signoff_full_13, ended SIGNOFF PASS with 29 checks passed, and
release run release_8 on the same build ended SIGNOFF PASS (30 checks, every figure within the record of signoff_full_13) with the release
bars; both are recorded in the run records, with the project's own checks
passing after each.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Item
     - Result
     - Run
   * - Setup and hold, four modes, slow and fast
     - +0.745 ns setup, +0.136 ns hold
     - signoff_full_13
   * - Clock gates' enables, every mode
     - setup +0.987 ns, hold +0.300 ns at the 131 gates
     - ``make gating-slack`` on signoff_full_13's reports
   * - Static drop at 1.25 x virus power
     - 0.606% VDD, 0.464% VSS (limit 2%)
     - signoff_full_13
   * - DRC with density, LVS
     - clean; Pad.fR at bond pads noted
     - signoff_full_13
   * - Kit's extra DRC rules
     - no marker (`PASS drc 3 of 3 items passed`, 121.8 min beside the record run)
     - ``make drc-extra`` on routing_13
   * - Stricter antenna deck
     - 0 markers (88.2 min on one core, beside the record run)
     - ``make antenna-strict`` on routing_13
   * - Current density at 1.25 x virus power
     - worst 0.41 of the kit's limit
     - ``make check-em`` in signoff_full_13's own checks
   * - I/O bounce, pad ring, 3 nH per supply path
     - 0.182 V on a quiet output at the fast corner, transistor level
     - ``make check-io-bounce-spice`` in signoff_full_13's own checks
   * - Bus at VIL and VIH, every corner, with the push-out
     - +0.376 ns setup at slow, +0.194 ns hold at fast
     - ``make check-bus-receiver`` in signoff_full_13's own checks
   * - Lane inputs while the bus switches
     - at least 0.137 V to the trip point
     - ``make check-lane-input-margin`` in signoff_full_13's own checks
   * - Hot spots
     - 12 hot spots (6 on VDD, 6 on VSS), all cleared (VDD 8.56 to 7.27 mV, VSS 6.24 to 5.57 mV), 30 straps widened
     - hot-spot log of routing_13 (release_8)
   * - Fill capacitance bound
     - +0.128 ns with the bound (+0.136 ns without); setup +0.596 ns with it
     - ``make fill-timing`` on signoff_full_13's reports
   * - Core power, virus, workload and idle
     - 62.93, 42.65 and 17.33 mW (62.35, 42.44 and 17.28 mW in release
       1.5; 62.51, 42.55 and 17.29 mW in release 1.4)
     - ``make power-loads`` on routing_13

Open: nothing in the pending list. The bus's two receiver margins lie
0.182 ns apart, not within the 0.1 ns aimed at, though both hold (run
record routing_13). The core power is above release 1.4's on all three
loads, and the hold cells number 1,353, above release 1.2's 1,306 (README,
Closed and open). Estimates remain: the process monitor's power, the I/O rails outside the
drop analysis, the I/O bounce with an assumed package and without the
ring's inductance, and the SRAMs' fast views characterized at -55 C. The
window depth and the widest window at the full rate are limits stated in the
specification. The README lists every known limit.
