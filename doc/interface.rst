Ascolite-CP interface reference
===============================

This reference gives what is seen at the ports and registers of
``ascolite``. Formats, units and timing are in the specification.

Ports
-----

=================  =====  ======  ========================================
Port               Dir    Side    Function
=================  =====  ======  ========================================
lane0_data[7:0]    in     west    lane 0 beats, sampled on link_clk;
                                  bits 1:0 are scan-in 0 and 1
lane0_frame        in     west    lane 0 first-beat marker
lane1_data[7:0]    in     west    lane 1 beats; bits 1:0 scan-in 2 and 3
lane1_frame        in     west    lane 1 first-beat marker
link_clk           in     west    forwarded lane clock, 100 MHz
lane2_data[7:0]    in     north   lane 2 beats; bits 1:0 scan-in 4 and 5
lane2_frame        in     north   lane 2 first-beat marker
lane3_data[7:0]    in     north   lane 3 beats; bits 1:0 scan-in 6 and 7
lane3_frame        in     north   lane 3 first-beat marker
out_data[15:0]     out    east    record beats; bits 7:0 are scan-out 0
                                  to 7 in test mode
out_valid          out    east    high on every record beat
out_clk            out    east    forwarded core_clk
pmon_out           out    east    process monitor oscillator
core_clk           in     south   core clock, 100 MHz (25 MHz in shift)
rst_n              in     south   reset, active low, asynchronous
spi_sclk           in     south   SPI clock, up to 10 MHz
spi_cs_n           in     south   SPI select, active low
spi_mosi           in     south   SPI data in, sampled on rising spi_sclk
spi_miso           out    south   SPI data out, launched on rising spi_sclk
test_mode          in     south   1 for scan and test clocks, else 0
scan_en            in     south   1 to shift the scan chains
=================  =====  ======  ========================================

Port timing
~~~~~~~~~~~

=============================  ===========  ===============================
Ports                          Clock        Budget at the pad
=============================  ===========  ===============================
lane*_data, lane*_frame        link_clk     valid 4.5 ns after an edge to
                                            1.0 ns after the next
out_data, out_valid            out_clk      output delay 4.0 ns, 10 pF
spi_mosi, spi_cs_n             spi_sclk     input delay 40 ns
spi_miso                       spi_sclk     output delay 50 ns
=============================  ===========  ===============================

Lane protocol
~~~~~~~~~~~~~

Each lane carries one 64-bit item in every eight-beat slot, most significant
byte first, with the frame bit high on the first beat. A frame bit inside an
item restarts the item and counts a frame error. The lane ignores every beat
while it is in reset, while the datapath is in reset or clear, and during
BIST.

Output protocol
~~~~~~~~~~~~~~~

A record takes four consecutive beats with out_valid high, bits 63:48 first.
Records may follow each other without a gap. out_data is zero whenever
out_valid is low. Record types and fields are in the specification.

SPI protocol
~~~~~~~~~~~~

=========  ==========================================================
Clocks     Write transaction (spi_cs_n low throughout)
=========  ==========================================================
1 to 8     command: bit 7 = 1, bits 6:0 address, first bit most
           significant
9 to 40    data bits 31 to 0 on spi_mosi; the write is complete at the
           rising edge of clock 40
=========  ==========================================================

=========  ==========================================================
Clocks     Read transaction
=========  ==========================================================
1 to 8     command: bit 7 = 0, bits 6:0 address
9 to 16    dummy clocks
16 to 47   data bits 31 to 0 launched on spi_miso at each rising edge;
           the host samples them at the rising edges of clocks 17 to 48
=========  ==========================================================

spi_sclk may rest low or high between transactions; only its rising edges
count. spi_cs_n must be high for at least 100 ns between transactions. Raising it
early aborts an unfinished command without effect; a completed write is not
lost when spi_cs_n rises at any time after clock 40.

Registers
---------

Registers are 32 bits wide. Unused bits read 0 and ignore writes. A read of
an unused address returns 0, and a write to it has no effect.

=======  ================  ====  ===========  =================================
Address  Name              Type  Reset        Fields
=======  ================  ====  ===========  =================================
0x00     ID                RO    0x4C43_0001  chip identifier
0x01     RESET             RW    0x0000_0000  [3:0] lane reset N; [8] datapath
                                              reset
0x02     LANE_ENABLE       RW    0x0000_000F  [3:0] lane N in the merge
0x03     STATUS            RO,   0x0000_0000  [3:0] watchdog fired on lane N
                           W1C                (write 1 to clear); [8] clear
                                              running (RO); [9] estimator
                                              busy: frame record, fit or pass
                                              (RO); [10] BIST running (RO)
0x04     COINC_WIDTH       RW    0x0000_0140  [11:0] W, LSB 15.625 ps (5 ns)
0x05     DELAY_OFFSET      RW    0x0000_1900  [13:0] D, LSB 15.625 ps
                                              (100 ns); values over 12,800 are
                                              stored as 12,800
0x06     ENERGY_WINDOW     RW    0x03FF_0000  [9:0] low limit; [25:16] high
                                              limit, both inclusive
0x07     PAIR_MASK         RW    0x0000_016E  [9:0] sector pairs enabled,
                                              bit p for pair index p
0x08     FRAME_LEN         RW    0x0000_03E8  [20:0] frame length in us
                                              (1,000); values over 2,000,000
                                              are stored as 2,000,000, 0 as 1
0x09     FRAME_STATUS      RO    0x0000_0000  [15:0] index of the running
                                              frame; [16] parity
0x0A-    LANE_COUNTS0..3   RO    0x0000_0000  [11:0] overflow drops; [23:12]
0x0D                                          late drops; [31:24] frame errors;
                                              each saturating, cleared by the
                                              lane's reset and by a datapath
                                              reset
0x0E     PAIR_DROPS        RO    0x0000_0000  [31:0] pair records dropped,
                                              saturating, cleared by a datapath
                                              reset
0x10     COUNTER_ADDR      RW    0x0000_0000  [9:0] crystal, [11:10] sector;
                                              a write starts a read of that
                                              counter word; [31] data ready
                                              (RO); write it again only after
                                              bit 31 is set
0x11     COUNTER_LO        RO    0x0000_0000  word bits 31:0 (half 0)
0x12     COUNTER_HI        RO    0x0000_0000  word bits 63:32 (half 1)
0x14-    SECTOR_SINGLES0   RO    0x0000_0000  [24:0] singles of sector N in
0x17     ..3                                  the last ended frame, 0 after a
                                              datapath reset
0x18     DELAYED_TOTAL     RO    0x0000_0000  [31:0] delayed matches in the
                                              last ended frame, 0 after a
                                              datapath reset
0x20     BIST_CTRL         W     0x0000_0000  [0] write 1 to start the BIST;
                                              reads 0
0x21     BIST_STATUS       RO    0x0000_0000  [0] running; [1] done; [2] fail;
                                              [6:4] first failing memory (0-3
                                              FIFO, 4-7 bank); [25:16] its
                                              address; cleared when a run
                                              starts
0x22     PMON_CTRL         RW    0x0000_0000  [0] EN; [3:1] SEL
=======  ================  ====  ===========  =================================

Pair index p of sectors a <= b: (0,0) 0, (0,1) 1, (0,2) 2, (0,3) 3, (1,1) 4,
(1,2) 5, (1,3) 6, (2,2) 7, (2,3) 8, (3,3) 9. The reset value of PAIR_MASK
enables every pair of two different sectors.

Where requests meet
-------------------

==============================  ===============================================
Requests                        Outcome
==============================  ===============================================
Counter increments on one       Serialized by the bank; every increment is
word from the merge and         applied, in any order.
pair_gen
Increment and estimator pass    The pass reads and clears the previous half,
on one word                     increments go to the current half; both are
                                applied, the order is free.
SPI counter read and pending    The value read may or may not include updates
updates of that word            that are still queued; the order is free.
SPI counter read during a       The read is made after the clear and returns
reset, clear or BIST            0 in both halves; a read cut by a reset is made
                                again after it.
Watchdog and SPI write to       The watchdog wins: the bit reads 0 and the
LANE_ENABLE in one cycle        status bit is set.
Watchdog and a write of 1 to    The watchdog wins: the status bit stays set.
STATUS in one cycle
SPI write to COINC_WIDTH,       Takes effect from the next core cycle. Arrivals
DELAY_OFFSET, ENERGY_WINDOW,    already in cycles 1 to 3 may use the old or new
PAIR_MASK                       value; change them under datapath reset for
                                exact results. A delayed record carries d - D
                                for the D that its own match was made with,
                                however long the arrival waits in pair_gen.
SPI write to FRAME_LEN          Sampled when the next frame starts.
SPI write to PAIR_MASK during   The fit uses the value at the start of the fit.
a frame
Datapath or lane reset during   Items in flight are lost; a partial record on
traffic                         the bus is completed before out_valid falls;
                                the FIFO restarts empty.
BIST start during traffic       As a datapath reset and four lane resets; lane
                                traffic is dropped until the clear after BIST
                                ends.
rst_n during an SPI transfer    The transfer is aborted; no register changes.
Write to BIST_CTRL while BIST   Ignored.
runs
==============================  ===============================================
