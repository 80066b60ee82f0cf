Ascolite-CP specification
=========================

Ascolite-CP is the coincidence processor of a four-sector PET scanner with
1,024 crystals in each sector. Each sector sends its time-sorted singles over
one 8-bit lane. The chip merges the four lanes into one time-ordered stream of
up to 50 M singles/s, tests every arrival against the latest singles in a
prompt window and in a delayed window, counts singles and delayed coincidences
for every crystal, and at the end of each acquisition frame estimates each
crystal's randoms from the singles. Prompt, delayed, rate and frame records
leave on a 16-bit output bus. An SPI port holds the registers and starts the
memory BIST.

The chip is one flat level, ``ascolite``, in IHP SG13G2 with the kit's
standard cells, SRAMs and I/O cells in a ring of 96 pads, at 100 MHz. Ports
and registers are specified in the Ascolite-CP interface reference.

Formats
-------

Single
~~~~~~

A single is 64 bits. On its lane it takes eight beats, most significant byte
first, with ``frame`` high on the first beat only.

======  ==========================================================
Bits    Field
======  ==========================================================
63      marker: 1 for a time marker, which carries only a timestamp
62:60   reserved, zero
59:50   crystal within the sector (the sector is the lane number)
49:40   energy
39:0    timestamp, LSB 15.625 ps, wraps after 17.2 s
======  ==========================================================

A lane sends one item, a single or a marker, in every 8-beat slot, so a
healthy idle lane delivers a marker at least every 80 ns. A marker's
timestamp advances with the lane's time base, about 5,120 LSB a slot, and no
later item of its lane is older. Markers pass through the lane FIFO like
singles. Timestamps are compared as differences modulo
2^40, in the merge too, which orders any two items less than 8.6 s apart.

Records
~~~~~~~

A record is 64 bits, sent as four 16-bit beats with ``out_valid`` high, most
significant beat first.

Prompt (type 0) and delayed (type 1) records:

======  ============================================================
Bits    Field
======  ============================================================
63:62   type
61:60   arrival sector
59:50   arrival crystal
49:48   entry sector
47:38   entry crystal
37:22   time difference, LSB 15.625 ps (delayed: offset removed)
21:0    arrival timestamp bits 39:18
======  ============================================================

Rate record (type 2):

======  ============================================================
Bits    Field
======  ============================================================
63:62   type, 2
61:60   sector
59:50   crystal
49:34   singles count of the frame (saturated at 65,535)
33:18   delayed count of the frame (saturated at 65,535)
17:0    randoms estimate, unsigned, 2 fraction bits (saturated)
======  ============================================================

Frame record (type 3):

======  ============================================================
Bits    Field
======  ============================================================
63:62   type, 3
61:46   frame index modulo 2^16 (0 for the first frame after a clear)
45:40   status flags of the frame (see `Frame flags`_)
39:0    frame start timestamp
======  ============================================================

Units and pipeline
------------------

==================  ======  ==================================================
Unit                Clock   Function
==================  ======  ==================================================
lane_rx x4          link    capture at the pads, framing, 64-bit assembly,
                            two SRAM writes per item
lane_fifo x4        both    SRAM wrapper, Gray pointers, overflow and late
                            drops, two-item read prefetch, watchdog
merge               core    earliest of four heads, one selection per cycle
window              core    WINDOW_DEPTH tested entries plus history, prompt
                            and delayed tests, masks
pair_gen            core    records from match vectors, delayed increments
counter_bank x4     core    SRAM wrapper, update queue with coalescing,
                            read-modify-write, clear, pass and SPI reads
sector_totals       core    singles per sector and delayed per sector pair
estimator           core    fit on the sector totals, rate-record pass
frame_timer         core    frame boundaries from merged timestamps
out_queue, out_tx   core    pair FIFO and rate/frame FIFO, arbitration,
                            4-beat serializer, scan-out muxes
spi_slave           SPI     command shift register and handshake
regfile             core    registers, counter indirect read
mbist               core    March C- through every SRAM's BIST port, collars
reset_ctrl          all     reset synchronizers and reset sequencing
==================  ======  ==================================================

Lane capture and FIFO
~~~~~~~~~~~~~~~~~~~~~

``lane_rx`` registers ``laneN_data`` and ``laneN_frame`` in capture flops on
the rising edge of the link clock. A beat with ``frame`` high starts an item.
After the fourth beat the upper 32 bits are written to the FIFO SRAM at
address {write pointer, 0}, after the eighth the lower 32 bits at
{write pointer, 1}, and the write pointer then advances, which makes the item
visible to the read side. A ``frame`` beat inside an item discards the partial
item, counts a frame error and starts a new item. Beats with ``frame`` low
outside an item are ignored.

The FIFO holds 256 items (512 words). An item whose upper word finds the FIFO
full at the fourth beat is dropped, since its slot must be free when the first
word is written, and counted as an overflow drop when its eighth beat arrives.
An item cut before that by a frame beat counts only the frame error. The write pointer crosses
to core_clk in Gray code through two flops, and the read pointer crosses back
the same way. The read side reads both words of an item in two cycles and
keeps up to two items in prefetch registers, so that a lane can deliver one
item every two cycles. A read starts when the items in flight and in the
prefetch registers, less the one that the merge takes in that cycle, are fewer
than two.

A lane is in the merge when its enable bit is set and its reset is released.
A lane that is out of the merge has its FIFO held empty: the read side
discards every item as it becomes visible, uncounted.

The watchdog of a lane counts core cycles in which the lane is in the merge
and the merge has no item of the lane that it can take, that is no head, or a
marker head without its successor. It pauses while items of the lane are on
their way from the FIFO, so a late lane with a full FIFO never triggers it,
and a head that the merge can take or a late drop clears the count. At 20
cycles (0.2 us) it clears the lane's enable bit, sets the lane's watchdog
status bit and the frame flag. From the cycle in which a lane enters the
merge until its first item or late drop, the limit is 32 cycles (0.32 us),
because the first item after the lane's reset needs the link side's reset
release, up to seven beats to its first frame beat, eight beats of item and
the write pointer's crossing, 21 core cycles in all. A lane enters the merge
when its enable bit is set, when its lane reset ends and when the clear after
rst_n, a datapath reset or a BIST run ends.

Whenever a lane enters the merge again, after software sets its enable bit or
after its lane reset ends, the lane's items whose timestamp is older than the
last item that the merge output or dropped (a marker too, 40-bit modular
compare) are dropped and counted as late drops, until the first item that is
not older. The merge waits for that item, so a lane that lags by 2 us has
about 25 late drops and is then merged again. A lane whose items stay older,
such as one whose time base has stopped, holds the merge for as long as it
sends them. The compare takes the whole timestamp, because a lane that
repeats one timestamp holds the merge on that item for as long as it does so.
After such a stall of 140 us, a compare of the low 24 bits (131 us) found every
restarted lane late, and the watchdog took all four out (run freeze). A
datapath reset forgets the merge's last item, so that lanes whose time base has
gone back resume after it with no late drop.

Merge
~~~~~

The merge holds, for each lane, a head register and a successor register
beside itself. In each cycle it selects the earliest head of the lanes in the
merge (lowest lane number on equal timestamps) and loads the successor into
the head, so that selection, pop and head advance close in one cycle.

* If any lane in the merge has no head, the merge stalls, so that no item can
  overtake a late lane.
* A marker at the earliest head is dropped when its lane's successor is
  present; it outputs nothing that cycle. Without a successor the marker stays
  and the merge stalls.
* The merge also stalls while pair_gen or any counter update queue asks it to
  (from registered counts, see `Stall thresholds`_), and while the datapath is
  in reset or clear.

Every item that the merge outputs or drops passes its timestamp to the frame
timer, in merge order. Singles go on to the window as the arrival of cycle 0.

Window and coincidence tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window holds the latest WINDOW_DEPTH (16) singles that passed the energy
gate, as entries with sector, crystal and timestamp, plus 12 history entries
that are never tested. WINDOW_DEPTH was set once after the first synthesis, as
the value within 16 to 32 whose cell count comes nearest 32,000; at 16 entries
the tested window covers 320 ns of merged singles at 50 M/s, more than the
widest window of 264 ns, so it is complete at the average full rate. For an arrival A and a tested entry E the difference is
d = (A.ts - E.ts) mod 2^40, which is never negative in merge order. With the
coincidence width W and the delayed offset D from the registers:

* prompt match: 0 <= d < W
* delayed match: D <= d < D + W

Both tests also need the entry valid, the sector pair of A and E enabled in
the sector-pair mask, and both energies within the energy window (inclusive
limits, so a low limit above the high limit passes nothing). An arrival whose
energy is outside the window is discarded in
cycle 1: it is not written into the window, tests nothing and is not counted.
An entry keeps the gate that it passed on arrival; a new ENERGY_WINDOW applies
to later arrivals.
Entries more than 2^16 LSB (1.024 us) older than the arrival can match
neither test, since D + W < 2^16.

The one-sided delayed test covers the same range of time differences as the
prompt test, so that the delayed rate equals the randoms rate in the prompt
window for uncorrelated singles. W is at most 4,095 LSB (64 ns) and D at most
12,800 LSB (200 ns). D below W is allowed; a pair can then match both tests.

Pipeline of one arrival, in core cycles:

=====  =================================================================
Cycle  Stage
=====  =================================================================
0      merge selects and registers the single
1      arrival register, replicated for groups of entries; energy gate;
       40-bit differences against every tested entry; the arrival is
       written over the oldest entry at the end of the cycle
2      range tests for the prompt and delayed windows
3      masks (sector pair, entry valid) give the two match vectors
4      pair_gen forms the first record; arrival update to the counters
5      the record enters out_queue
=====  =================================================================

The merge-to-out_queue latency without contention is therefore five cycles
after cycle 0, within the six cycles that the architecture fixes.

An entry more than 16 qualified singles back is never tested, even when it
lies within D + W of the arrival, so a burst of singles can push a matching
entry out of the window. Lanes that carry each single in its own 80 ns slot
put at most 19 singles into the widest reach of 264 ns, and singles with
Poisson arrival times at the same mean rate bunch further. The table gives the
share of pairs that 16 and 24 tested entries miss against an unlimited window,
for four full lanes (50 M singles/s in all) with random crystals, energies
inside the energy window and the reset pair mask. The figures come from
``model/window_depth_loss.py`` with seed 1 and 25,000 singles per lane.

==========  ======  ======  =====  =============  =========================
Arrivals    W       D       Depth  Prompt missed  Delayed missed
==========  ======  ======  =====  =============  =========================
slot-bound  4,095   12,800  16     0              0.007% (16 of 240,042)
slot-bound  4,095   12,800  24     0              0
slot-bound  320     6,400   16     0              0
slot-bound  320     6,400   24     0              0
Poisson     4,095   12,800  16     0              13.6% (32,373 of 238,120)
Poisson     4,095   12,800  24     0              0.14% (338 of 238,120)
Poisson     320     6,400   16     0              0.038% (7 of 18,618)
Poisson     320     6,400   24     0              0
==========  ======  ======  =====  =============  =========================

No prompt pair was missed, because 17 singles within W (at most 64 ns) are
very rare at this rate. With the widest delayed window and Poisson singles at
the full rate, the delayed counts, and with them the randoms estimate, are low
by up to 13.6%. At the reset values the loss is below 0.04%.

Records and delayed increments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

pair_gen forms one record per cycle. For an arrival it forms the prompt
records first and then the delayed records, each from the newest matching
entry to the oldest. Arrivals with no match take no pair_gen cycle. Match
vectors wait in pair_gen's queue with the delayed offset D that the range test
of cycle 2 used, and a delayed record's time difference is d - D with that D.
The window's history entries keep every matched entry readable until its
records are formed.

One record per cycle limits the width that the full rate allows. Uncorrelated
singles at 50 M/s give each arrival 0.05 prompt and 0.05 delayed matches per
ns of W, with every sector pair enabled, and arrivals come every other cycle,
so pair_gen needs 0.05 cycles per cycle for each ns of W. Above W = 20 ns
(1,280 LSB) it falls behind, asks the merge to stall, and at the full rate
the lane FIFOs overflow. A trial of the virus run at W = 2,000 LSB (31 ns)
overflowed every lane, and it was not kept as a run. The virus run sets
W = 1,000 LSB (15.6 ns), 0.78 records per cycle. A narrower sector-pair mask
raises the width that keeps up in proportion.

Every qualified arrival sends one update to its crystal's counter: singles +1
and delayed +n, where n is the number of its delayed matches. Each delayed
match also sends delayed +1 to the entry's crystal. So each delayed coincidence
counts once for both crystals, and both increments, like the sector-pair
total, count in the arrival's frame even when the entry came in the frame
before. Updates are never dropped. The window is not cleared at a frame
boundary.

Output queue and bus
~~~~~~~~~~~~~~~~~~~~

The bus carries one record per four cycles (25 M/s), which is less than the
pair records that 50 M singles/s can produce with wide windows. out_queue
therefore holds two FIFOs:

* the pair FIFO, 16 records, for prompt and delayed records. A record that
  finds it full is dropped, counted in PAIR_DROPS and flagged in the frame
  flags. pair_gen never waits for it, and its delayed increments are still
  made.
* the rate FIFO, 4 records, for frame and rate records, in the order that the
  estimator writes them. Its writer waits when it is full; these records are
  never dropped.

When both FIFOs hold records, the serializer takes them alternately, so
each source has at least half of the bus. ``out_data`` is zero while
``out_valid`` is low.

Counters
~~~~~~~~

Each counter word holds four 16-bit saturating counts:

=======  =========================
Bits     Count
=======  =========================
15:0     singles, half 0
31:16    delayed, half 0
47:32    singles, half 1
63:48    delayed, half 1
=======  =========================

The frame parity selects the current half. Each bank has an update queue of
eight entries (crystal, half, singles increment, delayed increment); an update
for a crystal and half that is already queued is added to that entry. The bank
applies updates by read-modify-write on its single-port SRAM, with forwarding,
and completes at least one update every two cycles while its queue is not
empty. A count that would pass 65,535 stays at 65,535 and sets the saturation
flag. The bank port serves, in this order of priority: the clear, the update
queue, an SPI counter read, the estimator pass.

sector_totals counts, for the current frame, the qualified singles of each
sector (25 bits, saturating) and the delayed matches of each sector pair
(32 bits, saturating), and latches them at each frame end for the fit and for
the registers. These totals saturate without a flag; frame flag 2 reports only
the crystal counts.

Frames
~~~~~~

Frames are defined on the timestamps of the merged stream, so that the frame
boundary falls at the same place in the data whatever the lane skew. After a
clear, the first item that the merge outputs or drops starts frame 0 at its
timestamp S. The frame ends at B = S + L, where L is FRAME_LEN (in
microseconds) times 64,000 LSB, sampled when the frame starts. The first
merged item with a timestamp at or after B (signed 40-bit difference) belongs
to the next frame, which starts at B. Each merged item ends at most one frame,
so after a gap in the stream longer than a frame, the frame that starts at B
also takes the first item beyond B + L, and the next item ends it; no empty
frames are made. FRAME_LEN is limited to 2,000,000 us
(2 s), so that a crystal at twice the mean rate of a fully loaded lane
(24.4 k singles/s) reaches at most 48,800 in a frame; larger values are
stored as 2,000,000, and zero is stored as 1.

At a frame end the parity flips. Once every update of the ended frame has
been applied, the estimator writes the frame record, computes the fit, and
makes one pass over the 1,024 addresses of the four banks. At each address it
reads the previous half of the four words, clears that half, and writes a rate
record for each of the four crystals (sector 0 to 3) whose singles or delayed
count is not zero. The pass must end before the next frame end. A frame end
that comes while the pass is still running, or before the previous frame has
been closed, is skipped: the running frame continues to the following boundary
and its frame record has the overrun flag set.

Frame flags
~~~~~~~~~~~

===  =============================================================
Bit  Set when, during the frame
===  =============================================================
0    a watchdog cleared a lane's enable bit
1    a pair record was dropped
2    a count saturated
3    a frame end was skipped because the pass was still running
4    a lane FIFO dropped an item because it was full
5    a late item was dropped after a lane was enabled, or a lane saw a
     frame error
===  =============================================================

Estimator arithmetic
~~~~~~~~~~~~~~~~~~~~

The estimator scales the randoms-from-singles rate of every crystal by a fit
to the measured delayed coincidences. With S[a] the singles of sector a in the
frame (25 bits), D[p] the delayed matches of sector pair p, and the
pair mask M at the time of the fit:

* W = sum over enabled pairs (a, b), a < b, of S[a] x S[b], plus the sum over
  enabled pairs (a, a) of floor(S[a] x S[a] / 2)
* DT = sum of D[p] over all pairs, saturated at 2^32 - 1
* T[a] = sum of S[b] over every b with pair (a, b) enabled
* F[a] = 0 if W is 0, else min(2^24 - 1, floor(DT x T[a] x 2^16 / W)), an
  unsigned factor with 16 fraction bits
* for crystal c of sector a with singles count s: R = min(2^18 - 1,
  floor(s x F[a] / 2^14)), the randoms estimate with 2 fraction bits

The sum of R over all crystals then equals twice DT, the delayed counts that
the crystals received, up to rounding. The fit runs as serial arithmetic of a
few hundred cycles before the pass.

Stall thresholds
~~~~~~~~~~~~~~~~

The merge stalls, from registered counts, when

* pair_gen's queue holds 4 or more arrivals (depth 8),
* the oldest arrival still in pair_gen is 8 or more arrivals behind the
  newest (the window has 12 history entries), or
* any counter update queue holds 4 or more entries (depth 8).

The margins cover the arrivals that are already in cycles 0 to 3 when the
stall is seen. Assertions in the RTL check that no queue overflows and that
no history entry is overwritten while it is referenced.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

==========  =============  ==============  ==================================
Clock       Source         Period          Domain
==========  =============  ==============  ==================================
core_clk    pad, south     10 ns (40 ns    merge to output, registers, BIST,
                           in shift)       FIFO read ports, counter banks
link_clk    pad, west      10 ns, async    lane capture, assembly, FIFO
                                           write ports
spi_sclk    pad, south     100 ns, async   SPI shift register and handshake
                                           flops
out_clk     port out_clk   10 ns           generated from core_clk
==========  =============  ==============  ==================================

In test mode a clock mux gives the link and SPI domains core_clk. The clock
tree is built with the capture mode's constraints, in which core_clk reaches
every register through the test inputs of the muxes, so the tree builder
balances the trees behind the muxes against the core tree. The functional
link and SPI clocks use the same trees from their own pads. out_clk is
core_clk sent through an output pad of the same kind as out_data, and the
output registers launch on the rising edge of core_clk, so the board captures
each beat on the next rising edge of out_clk.

The SRAMs are clocked ahead of the registers that drive them. Their fast
views ask 0.26 to 0.39 ns of hold at the address, data and BIST pins, more
than the clock-to-output and wire of a neighbouring register give. After the
tree is built, the clock pins of each SRAM are taken off their leaf and fed
from the tree net six buffer levels up, through a buf_4 placed beside the
tree buffer that it parallels and a buf_16 at the SRAM, which keeps the edge
at the clock pins sharp. Where the SRAM is then clocked less than 0.45 ns
ahead of its old leaf at the fast corner, the buf_4 moves up the tree one
level at a time, up to four more, to a net with a free load. Six levels alone
left the bank SRAMs 0.15 to 0.3 ns ahead in the smaller core of release 1.4,
where the tree runs long from the core_clk pad, and their BIST inputs then
needed most of the design's hold cells. The bank SRAMs are clocked 0.62 to
0.83 ns ahead, the lane SRAMs' core-clock ports 0.47 to 0.70 ns, and their
link-clock write ports 0.28 to 0.44 ns, since those stop at the link tree's
isolation buffer (layout run routing_10, after the tree). The SRAM's read then starts earlier too, and its
inputs have several ns of setup to spare.

Clock gating
~~~~~~~~~~~~

A register group that keeps its value on most cycles is clocked through a
clock_gate, the kit's test-enable gate cell sg13g2_slgcp_1. Its enable is the
condition under which the group loads, written in the RTL in the group's own
clock domain, and its test enable is scan_en, so that shift reaches every
flop and the capture pulse tests the enables. A group's contents are only
read while its valid flag says so, so a gate may open more often than its
group changes, never less.

=====================  =====  ======  =====================================
Unit                   Gates  Flops   Enable
=====================  =====  ======  =====================================
window                 5      1,872   arrival (two timestamp copies), a
                                      qualified arrival (every entry slot,
                                      cycle 2 registers and range groups),
                                      stage 3 and match registers on their
                                      stage's valid
pair_gen               9      789     queue slot written, record formed
counter_bank x4        11     412     queue slot written or incremented,
                                      stage 1, stage 2 with the read data,
                                      retired word
out_queue              20     1,280   FIFO entry written
out_tx                 1      48      record taken or beats left
merge                  9      528     head or successor loaded with a valid
                                      item, merged timestamp
lane_fifo x4           4      183     read data after a read, upper word,
                                      each prefetch entry
frame_timer            2      182     frame start or boundary, closing
sector_totals          10     264     count, clear or reset
regfile                3      182     register write, pair drop, counter
                                      read returned
spi_slave              2      58      data bits shifted (SPI clock), read
                                      data requested
estimator, mbist       2      717     pass or fit running, BIST running
collars x8             8      924     BIST enabled
=====================  =====  ======  =====================================

Flops are per instance for the units that have several. The lane receive
side (lane_rx) stays ungated: every slot carries an item, a single or a
marker, so its capture and assembly registers load on every link cycle. The
smallest group is 25 flops (a sector counter), and a group of 8 flops pays
for its gate up to a duty of 0.9 by the estimate of run record Clock gating.
A gate in front of registers with an asynchronous reset is also open while
the reset is asserted, so that a simulation from a random start, where the
reset may show no edge, clocks the reset values in.

Registers that load on the same condition share one gate (131 gates from
release 1.4 on, 165 before): release 1.3 gave each of the window's entry
slots a gate of its own, so that every copy from one slot into the next
crossed between two gated subtrees, which split five levels above the gates,
and needed a hold cell (run record Layout run routing_10).

Every gate is placed at the middle of the flops that it clocks before the
tree is built. Gates whose flops copy straight into each other's flops, as
pipeline stages do, are placed together at the middle of all their flops, at
most eight to a place, so that the tree gives them one driver and the 5%
derates act on fewer unshared levels. The tree is built through the gates and
balanced against the free branches. Gating setup and hold are timed in every
mode at both corners with the other checks.

Resets
~~~~~~

==================  ===================================  ================
Reset               Clears                               Minimum length
==================  ===================================  ================
rst_n (pad)         every flop of every domain,          30 ns
                    asynchronously; the registers take
                    their reset values
datapath reset      core datapath (merge, window,        held while the
(RESET bit 8)       pair_gen, update queues, totals,     bit is 1; any
                    estimator, frame timer, out_queue,   SPI write pair
                    out_tx) and all four lanes           is long enough
lane reset N        lane_rx N, both pointers, prefetch   held while the
(RESET bit N)       and watchdog of lane N's FIFO, the   bit is 1
                    lane's drop counters
==================  ===================================  ================

rst_n asserts asynchronously in every domain and is released through a
two-flop reset synchronizer in core_clk and in the link clock. 30 ns covers
three cycles of core_clk and link_clk, which is more than the pulse that any
flop's asynchronous clear needs; the SPI domain is cleared asynchronously and
needs no spi_sclk edge. A lane reset acts on the core side at once and on the
link side through its own synchronizer, so both pointers are held at zero
together for at least two cycles of each clock before either side is released.
The shortest datapath or lane reset that SPI can make is one write of 1
followed by one write of 0, at least 40 SPI clocks (4 us), far above the
eight core cycles and three link cycles that its synchronizers and pipeline
need.

After rst_n, after a datapath reset and after a BIST run, the four counter
banks write zero to all 1,024 words in parallel (1,024 cycles) and the parity
returns to 0. This clear is part of the reset: the lanes are held in reset and
the merge is held until it has ended, and the frame timer starts with the
first merged item after it. While a lane is in reset, or the datapath is in
reset or clear, the lane's port ignores every beat, so that no port accepts a
transfer while the logic behind it is in reset. The SPI port ignores spi_sclk
while rst_n is low. A datapath reset clears FRAME_STATUS, LANE_COUNTS0..3, PAIR_DROPS,
SECTOR_SINGLES0..3 and DELAYED_TOTAL, and lane reset N clears LANE_COUNTSN.
STATUS, LANE_ENABLE and the other RW registers keep their values through
both.

spi_cs_n high clears only the SPI bit counter and an unfinished command. A
completed write or read request is held, with its address and data, in flops
that only rst_n clears, until the core has taken it, so that spi_cs_n may rise
at any time after the last clock edge.

In test mode every internal reset follows rst_n, so that shifting cannot reset
a flop through a register bit or a synchronizer.

Modes
~~~~~

=======  ===================================  ==================================
Mode     Constraints                          Held by case analysis
=======  ===================================  ==================================
func     all four clocks and port budgets     test_mode 0, scan_en 0, every
                                              BIST_EN 0
mbist    as func                              every BIST_EN 1
shift    core_clk at 40 ns; tester delays     test_mode 1
         on scan_en and on the scan-in
         and scan-out ports
capture  core_clk at 40 ns, all flops on it   test_mode 1, scan_en 0
=======  ===================================  ==================================

The capture mode times the capture pulse of scan test, in which the former
link, SPI and core domains all run on core_clk through different trees. Setup
and hold between them are signed off there at both corners.

SPI
---

The SPI port samples spi_mosi on the rising edge of spi_sclk and launches
spi_miso on the rising edge that samples the previous bit, which gives the
50 ns output budget a full period. A transaction starts with spi_cs_n falling
and a command byte, most significant bit first: bit 7 is 1 for a write and 0
for a read, bits 6:0 the register address.

* Write: 32 data bits follow, most significant first (40 clocks in all). The
  write is complete at the rising edge of clock 40.
* Read: eight dummy clocks follow the command, so that the request crosses to
  core_clk and the data back. Data bit 31 is launched at the rising edge of
  clock 16 and bit 0 at clock 47, so the host samples them at clocks 17 to 48.

spi_miso is low outside a read's data bits, and sends zeros if the read data
has not crossed back by clock 16. A transaction cut short by spi_cs_n rising
has no effect; clocks beyond the 40th or 48th are ignored.

The request crosses to core_clk as a toggle through two flops; the core then
copies the held address and data. Read data returns in a core register, and
an acknowledge toggle crosses back through two spi_sclk flops, which enables
the load of the shift register at clock 16. Every crossing takes at most four
core cycles plus two SPI clocks, well inside the eight dummy clocks (800 ns).

Memories
--------

============  ================================  ==============  ================
Instances     Macro                             Size (um)       Ports and clocks
============  ================================  ==============  ================
u_lane0..3    RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x        A write on the
                                                219.77          link clock, B
                                                                read on core_clk,
                                                                BIST on core_clk
u_bank0..3    RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x        core_clk; BIST on
                                                336.46          core_clk
u_pmon        process_monitor (black box)       250 x 250       EN and SEL[2:0]
                                                                in, OSC out to
                                                                pmon_out
============  ================================  ==============  ================

SRAM clock-to-output is 6.62 ns (2P) and 7.35 ns (1P) at the slow corner, so
every read data bit is registered at the macro's pins with no logic before the
flop. A_DLY and B_DLY are tied to 1. The SRAMs sit behind the wrappers
sram_2p_512x32 and sram_1p_1024x64; clock gates, clock muxes, synchronizers
and pads sit behind clock_gate, clock_mux, sync_2ff, reset_sync, pad_in and
pad_out.

Pads and floorplan
------------------

The chip has 96 pads, each 80 um wide and 180 um deep, in four rows between
corner cells. Signal pads follow the data flow: lanes enter on the west and
north, the output bus leaves on the east, and SPI, test and reset sit on the
south. Lists run from the south end of the west and east rows and from the
west end of the north and south rows.

=====  ==============================================================
Side   Pads in order
=====  ==============================================================
West   VDD, VSS, IOVSS, IOVDD, lane0_data[0] to [7], lane0_frame, VDD,
       VSS, lane1_data[0] to [7], lane1_frame, link_clk (25)
North  lane2_data[0] to [7], lane2_frame, IOVDD, IOVSS, lane3_data[0]
       to [7], lane3_frame, IOVDD, IOVSS, VDD, VSS (24)
East   out_data[0], out_data[1], IOVSS, IOVDD, out_data[2] to [5],
       IOVSS, IOVDD, out_data[6] to [8], out_clk, out_data[9], IOVSS,
       IOVDD, out_data[10] to [14], IOVSS, IOVDD, out_data[15],
       out_valid, VDD, VSS, pmon_out (29)
South  VDD, VSS, rst_n, test_mode, scan_en, IOVDD, IOVSS, core_clk,
       IOVSS, IOVDD, spi_sclk, spi_cs_n, spi_mosi, spi_miso, VDD, VSS,
       IOVDD, IOVSS (18)
=====  ==============================================================

Inputs use sg13g2_IOPadIn. The data and valid outputs, spi_miso and
pmon_out use sg13g2_IOPadOut16mA, and out_clk, in the middle of the bus, the
30 mA cell sg13g2_IOPadOut30mA for its faster edge. The
bus has four IOVDD and IOVSS pairs among its 18 outputs, so that no supply
pad is the nearest one for more than five outputs (I/O supplies and output
switching, in Power). Six VDD and six VSS core pads feed the core ring at their
sides: two pairs west, one east, one north and two south. An I/O filler stands
between abutting supply pads.

The core is square, sized for 53% starting utilization from the synthesized
cells with scan flops (980,941 um2 for the gated RTL of release 1.4) and the
macros with the process monitor (1,720,885 um2): a core of 2,258.4 um, a die
of 3,019 um after the 380 um ring stack on each side (section Die and
channels). Macros keep orientations R0, MX, MY or R180, with the pin edge
towards the logic that uses it:

* u_lane0 and u_lane1 stacked on the west edge, facing a shared 170 um
  channel with the word assembly and the FIFO read sides of both lanes;
* u_lane2 and u_lane3 on the north edge in R0, pins facing south onto a
  170 um strip with their lane logic;
* the merge where the west channel and the north strip meet, with the window,
  pair_gen and the counter update paths east and south of it;
* u_bank0 in the southwest corner and u_bank1 in the southeast corner, both
  in MX with their pins facing north, and u_bank2 and u_bank3 on the west and
  east edges below the lanes and the output logic, both in R0 with their pins
  facing south. Each pair faces one band of counter update logic, about
  450 um high, between the south banks and the side banks;
* out_queue and out_tx beside the east pads; SPI, registers, BIST control,
  frame timer and reset synchronizers in the 690 um gap between the south
  banks, next to the south pads, where core_clk enters the core;
* u_pmon in a 250 x 250 um keep-out at the northeast core corner, which blocks
  cells and Metal1 to Metal5.

Macro halos are 40 um; channels with cells are 170 um and plain channels
80 um. The 36 lane capture flops stand in an 80 um region beside the link_clk
pad, on their own short clock branch. Signals route on Metal1 to Metal5.

Power
-----

The core ring (10 um lines, 5 um apart) and grid use TopMetal1 vertically and
TopMetal2 horizontally, with Metal1 rails on the rows. Grid straps are 4 um
wide, each rail at a 120 um pitch with VDD and VSS straps 60 um apart, and
each rail at 60 um (30 um apart) in two places: TopMetal2 from the south
edge to the top of the side banks, over all four counter banks and their
update logic, and TopMetal1 and TopMetal2 in the northeast quarter, which is
fed from the north and east pads across the process monitor. Decap cells
stand in the free sites beside the counter, window and pair_gen logic and the
large clock buffers (Decap, in Budgets). Metal5 straps, 2 um at a 20 um pitch, cross the Metal4
VDD!, VDDARRAY! and VSS! pins of every SRAM. TopMetal2 lines wider than 5 um
keep 5 um from a neighbour that runs beside them for over 50 um.

The limit is 2% static drop per rail at 1.25 times power-virus power, which is
1.6% at the virus power that sign-off computes from the ``virus`` bench run.
That run keeps all four lanes full with toggling data, every SRAM at its
highest functional access rate and the estimator pass running.

Hot spots
~~~~~~~~~

Hot spots are found on the drop map of each rail at 1.25 times the virus
power, from the node voltages of the sign-off's drop analysis of the finished
layout before the grid ECO. The map holds one node for each supply pin of an
instance. A hot spot is one of the following:

* a local maximum, which is a node with the highest drop within 120 um, whose
  drop is at least 95% of the rail's worst drop. Of two maxima less than
  240 um apart only the worse is kept.
* the worst node of each known risk area, whatever its drop. The areas are
  each counter bank SRAM with the cells up to 170 um around it, and the
  northeast quarter of the core.

The radius of 120 um is the regular strap pitch of one rail. The drop rises
and falls once per pitch between the straps, so a maximum with a higher node
less than a pitch away is only that ripple. The share of 95% follows from the accuracy of
the analysis. Its power comes from one bench run at the typical corner, and
the currents of the SRAMs and of the process monitor are estimates from their
Liberty views, so nodes within about 5% of the worst drop cannot be ranked and
each is treated like the worst. The edit of a spot widens the nearest straps
on either side of it, which lie at most one pitch away, so two spots less than
two pitches (240 um) apart share a strap in each direction and are merged. The
update queue and the read-modify-write logic of a counter bank sit in the
170 um channel in front of it, which sets the reach of a bank's area. A risk
area whose worst node lies within 240 um of a local maximum takes the edit of
that maximum.

For each hot spot with an edit of its own, the grid ECO stage widens the
straps of the spot's rail that pass nearest to it on either side, on
TopMetal1 and on TopMetal2, from 4 um to 20 um over their whole length from
ring to ring. A strap carries the most current where it leaves the ring, and
most of the drop builds up along it. Widened only 240 um on either side of the
spots, the straps of a trial build of layout run routing_6 (commit
f440651) took the worst drop down by 3.8% on
VDD and 2.5% on VSS and cleared 18 of 25 spots (run record Grid ECO over the
hot spots alone), so the edit covers the whole strap. Every crossing of a widened strap with a strap or ring line of the
same rail gets a TopVia2 array that fills the crossing, in place of the cuts
there before. The widened parts keep 5 um from every other shape on their
layer and are cut back where they cannot, which also keeps the TopMetal2
wide-line rule. At 20 um they stay below the 30 um width at which the kit
asks for slits. Only TopMetal1, TopVia2 and TopMetal2 are changed. They carry
no signal, so no cell, signal wire or routing track moves, and the merge loop
and the timestamp broadcast between the counter banks keep their tracks.

A hot spot counts as cleared when its drop after the ECO is below 95% of the
rail's worst drop before it. The stage fails when an added shape comes within
5 um of a shape that it does not join, of any net or obstruction, when a new
via leaves its crossing, when the router's rule check finds more markers along a widened
strap than before the edit, or when a supply pin or a rail is no longer
connected. The hot spots of the last layout, with their drop before and after,
are listed in the run record Drop hot spots and grid ECO.

Current density
~~~~~~~~~~~~~~~

Current density is judged by the project's own check (``make check-em``) on
the sign-off run's drop analysis at 1.25 times the virus power. Every resistor
of the solved grid is matched to the supply shape that it lies in, or to the
via array that it crosses, and its current is compared with the limit of its
layer. Signal nets are judged by their rectified average current C x V x D,
with D the transitions per second of the virus run (two per cycle for a
clock), at the corner that gives the larger current, against the narrowest
Metal1 wire or one Via1 cut. This current counts the charge of every edge as
flowing in one direction, so it lies above the average current that the
limits rate. The limits are those of the SG13G2 process specification (section
Maximum Current Densities), for 11 years at 105 C. The kit gives no derating to
125 C, so the check also asks for a ratio below 1 with the limits as given and
states the worst ratio, which leaves the margin to read.

=================  =====================================
Layer              Limit
=================  =====================================
Metal1             1 mA/um, 0.36 mA below 0.36 um
Metal2 to Metal5   2 mA/um, 0.6 mA from 0.2 to 0.3 um
TopMetal1          15 mA/um
TopMetal2          16 mA/um
Via1 to Via4       0.4 mA per cut
TopVia1            1.4 mA per cut
TopVia2            10 mA per cut
=================  =====================================

I/O supplies and output switching
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The I/O ring draws its current almost entirely on the east row, where the 18
outputs of the bus drive the specification's 10 pF board load. All 18 can
switch on one edge, and out_clk switches on every data edge, rising or
falling with the data's launch, so it belongs to the bounce sum. The rule
for the east row is at most five outputs to each IOVDD and each IOVSS pad,
with four supply pairs among the outputs, the 16 mA cell on the 17 data and
valid outputs and the 30 mA cell on out_clk.

The specification names no package. Each supply path is taken as 3 nH, which
stands for about 2 mm of 25 um bond wire (about 1 nH per mm) and 1 nH of
lead, land or substrate trace, as a QFN or a wire-bonded BGA with short wires
gives. A leaded QFP usually gives 4 to 7 nH and is outside this assumption.
The bounce is judged on a quiet output, whose level is what a receiver sees:
a quiet low output must stay within 0.4 V, the margin of a 3.3 V LVCMOS
receiver (VIL 0.8 V) over a driver's VOL of 0.4 V. ``make
check-io-bounce-spice`` simulates the whole pad ring of the final layout at
transistor level. The deck is read from the final DEF, with every pad cell of
the kit's netlist at its place on the IOVSS, IOVDD, VSS and VDD ring rails,
each rail segment given the resistance of its metal, and each supply pad's
own bond wire taken as 3 nH with 0.1 ohm in series and 50 ohm beside it. All
18 bus outputs switch into 10 pF at the fast, typical and slow corners, and a
quiet low and a quiet high output sit beside IOVSS east 16. The lane-input
check runs the same deck. The ring ties the supply pads together, so the bus
shares every IOVSS and IOVDD pad of the ring. On release 1.4's layout the
quiet low output rises 0.18 V at 3 nH at the fast corner and stays within
0.4 V up to about 11 nH per supply path, and the die's own IOVSS and IOVDD
rails bounce 0.39 V and 0.24 V, which the integration notes state for the
package (run record I/O supplies and output switching, section Pad ring from
the layout; release 1.5's figures are in the README). The ring's own
inductance is not in the deck: with an estimated 0.7 nH per mm of rail the
quiet output rises 0.25 V at 3 nH, and where the margin then ends was not
run.

The linear estimate of earlier releases (the inductance times the summed
peak current slopes from the Liberty) is not an upper bound. The driver's
current rises within about 0.4 ns, well inside the output's 1.6 ns edge, and
the transistor-level bounce of the die's IOVSS rail is twice the estimate.

The board captures out_data and out_valid on the rising edge of out_clk. The
interface assumes a 3.3 V LVCMOS receiver with VIL 0.8 V and VIH 2.0 V, whose
switching level can lie anywhere between the two. Setup is counted from the
data's far level (VIH rising, VIL falling) to out_clk's earliest level
crossing, hold from the data's near level to out_clk's latest one, and both
must be positive in func and mbist at the slow, typical and fast corners.
``make check-bus-receiver`` times both data edges of every bus output in
sign-off's own database and constraints and moves each by the pad's crossings
of VIL and VIH, which transistor-level runs of the pad cells into 10 pF give
(``views/out_pad_crossings.tsv``):

=====  ======  =====  =====  =====  =====  ======
Cell   Corner  Edge   50%    VIL    VIH    10-90%
=====  ======  =====  =====  =====  =====  ======
16 mA  slow    rise   4.088  3.255  4.764  3.665
16 mA  slow    fall   3.733  4.673  3.143  3.474
16 mA  fast    rise   1.845  1.394  1.942  1.671
16 mA  fast    fall   1.387  1.903  1.296  1.569
30 mA  slow    rise   3.934  3.382  4.336  2.342
30 mA  fast    rise   1.838  1.513  1.899  1.118
=====  ======  =====  =====  =====  =====  ======

Delays in ns from the cell's input at 50% to its pad at 10 pF, with a 0.4 ns
edge at the input. The out_clk edge is faster on the 30 mA cell, which
narrows the band in which a receiver's crossing of out_clk can fall.

The bus's launch registers and their scan-out muxes stand at the core edge
facing their pads, and a chain of delay cells in front of each pad brings
every bit to its pad at the same time at slow. The chains are built of
sg13g2_dlygate4sd2_1 and sg13g2_dlygate4sd1_1 (0.41 and 0.33 ns at slow),
which share a footprint.

Where the bits reach their pads is derived from each layout, so that the bus
sits in the middle of the receiver's window. The window is read in the slow
and fast scenes of the func mode: the setup and hold slack of both data
edges of every bit at the pads, moved to the receiver's levels by the
crossings above, with the push-out of a whole supply pair switching
(``views/out_pad_pushout.tsv``) on the data for setup and on out_clk for
hold. A common change of every chain moves the fast window by the chains'
fast-to-slow delay ratio (about 0.43), measured on the layout, and the flow
takes the change that gives the largest least margin. The clock tree stage
starts every chain two short cells behind the latest bit, then centres and
matches the bits on the placement's estimate in up to four rounds. The routed
ECO does the same on the extracted wires of the round before, swapping the
two cells in steps of 0.08 ns and changing a chain's length where no swap
reaches, until every bit lies within 0.04 ns of the target at slow. No delay
is carried over from another layout, and no common delay is set by hand.

The flow's window differs from the receiver check's by its extraction: on
release 1.5's layout the flow read setup at slow 0.064 ns below and hold at
fast 0.065 ns above the check (trial build of commit c7e5ffb), so the check's
two margins lie about 0.13 ns apart when the flow's are equal.

The board load lies above the cells' Liberty max_capacitance at every corner
(2.095 pF slow, 4.213 pF typical and 6.496 pF fast for the 16 mA cell), while
their delay tables reach 15 and 30 pF. Sign-off takes the output pads' pins
under a written exception for that reason, and times the bus with the tables
at 10 pF.

Test
----

Memory BIST
~~~~~~~~~~~

Writing 1 to BIST_CTRL bit 0 starts the BIST. The controller first asserts
all four lane resets and the datapath reset, so lane traffic during BIST is
dropped and the FIFO contents are lost. After 16 core cycles, with every
port's MEN and BIST_MEN low, it raises BIST_EN on every port, waits two cycles
and runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0,
with all-zero and all-one words) on the eight SRAMs, the four FIFOs in
parallel and the four banks in parallel. A FIFO is written through its port A
BIST pins and read through its port B BIST pins. A local collar at each SRAM
registers the BIST controls at the macro and compares the read data. At the
end BIST_EN falls with MEN and BIST_MEN low for one cycle before and after;
the resets are released two cycles of each clock later, and the counter banks
are cleared. BIST_STATUS gives busy, done, pass or fail, the first failing
memory (0 to 3 FIFOs, 4 to 7 banks) and its address.

Scan
~~~~

Eight scan chains, balanced within 5%, are stitched by location after the
first global placement, with lockup latches where a chain changes clock tree.
Chain k (0 to 7) enters on lane(k/2)_data[k%2] and leaves on out_data[k]; the
output muxes in front of out_data[7:0] are selected by test_mode. No chain ends
on a synchronizer's first stage. Once the clock tree is built, the flops of
every run between lockup latches are regrouped by clock leaf, so that
neighbours on a chain share a leaf wherever they can. Stitched by location
alone, neighbours sat on leaves up to 0.3 ns apart at the fast corner, and
each such hop needed hold cells. Clock gates use the test-enable gate cell.
Shift runs at 25 MHz; the tester's input and output delays are given in the
shift-mode constraints.

scan_en reaches the 10,602 scan flops through a tree of five levels. The
pins are split by location into clusters of at most eight, the cells' fanout
limit, under a buf_4; those buffers are grouped again by eights under a buf_8
and then twice under a buf_16, and one buf_16 at the core edge beside the pad
drives the four quadrant buffers. The buffers and all nets but the root's are
kept from repair, which otherwise sized them down and split their loads with
small buffers; the root net crosses the core and is left to repair for its
slew. The tester changes scan_en 10 ns after a rising edge of core_clk, like
the scan-ins, and the shift mode times the tree against the next edge.

Process monitor
~~~~~~~~~~~~~~~

The foundry's process monitor is a black box, u_pmon. PMON_CTRL drives its EN
and SEL[2:0] inputs from core_clk flops; its OSC output goes straight to the
pmon_out pad. The project writes its LEF, Liberty (slow, typical, fast) and
simulation model; in simulation OSC toggles with a half period of
(SEL + 2) x 5 ns while EN is 1, and is low otherwise.

Budgets
-------

Lane FIFO skew budget (design review R2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A FIFO holds 256 singles, 20.48 us at 12.5 M/s. At 20 us of skew an early
lane holds 250 of them, and 6 more fit in the FIFO, plus 4 in the merge and
prefetch registers: 10 singles or 0.8 us of margin at the lane rate, of which
0.6 us (7.5 singles) goes to everything that can stop the merge while the
late lane is the earliest. These add up as follows:

=========================================  =========
Item                                       Time
=========================================  =========
marker gap of the late lane                80 ns
crossing latency (two link, three core     50 ns
cycles, two-cycle read)
watchdog limit after entering the merge    320 ns
merge stalls (pair_gen, update queues)     at most 150 ns
=========================================  =========

The watchdog's item is the limit of a lane that enters the merge and sends
nothing; once a lane has delivered its first item the limit is 200 ns. The
items add up to 600 ns, which leaves 0.2 us of the margin.

The stall thresholds above keep each stall episode within 150 ns (15 cycles)
at the design rate, which the R2 bench runs measure.

Lane capture insertion (design review R8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane budgets are pin budgets: data is valid from 4.5 ns after a link_clk
edge at its pad to 1.0 ns after the next. With the 36 capture flops in one
cluster beside the link_clk pad, on a short local branch of at most 0.6 ns
insertion at the slow corner, hold needs the data path from the pad to be
longer than that insertion minus 1.0 ns plus the hold uncertainty; setup
leaves 10 - 4.5 - 0.3 = 5.2 ns less the data path and plus the insertion for
the buffered routes from the far pads.

Die and channels (design review R6, R10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is square at 53% starting utilization: standard cells after
synthesis with scan flops, plus the 8 SRAMs (4 x 0.1507 mm2 + 4 x
0.2639 mm2 = 1.658 mm2) and the 0.0625 mm2 process monitor, over the core
area. Each side of the die adds 60 um of core ring and pad connection, 180 um
of I/O cell, 70 um of bond pad and 70 um to the seal ring, 380 um in all.

The core was first sized at the RTL freeze (2,304 um, a die of 3,065 um and
9,394,225 um2). The clock gating of release 1.3 removed the enable
multiplexers of the gated registers, which left that core at 50.96%, so
release 1.4 sizes it again from the gated netlist: 2,701,826 um2 over 0.53 is
a side of 2,257.8 um. The core is set to 4,705 sites of 0.48 um
(2,258.4 um) by 597 rows of 3.78 um (2,256.66 um), 53.01% at the floorplan,
and the die to 3,019 um (9,114,361 um2), 279,864 um2 or 3.0% less than
release 1.3. The floorplan stage derives the side from its own netlist and
stops when the set outline leaves 53 +- 0.5%, and the targets check holds the
same band on the placed design.

The pad rows fit the ring that this core gives, so the die is not
pad-limited. Between its corner cells a row has 3,019 - 2 x 320 = 2,379 um.
A row of n pads needs n x 80 um and n + 1 gaps of at least 1 um, the width of
the narrowest I/O filler (sg13g2_Filler200):

=====  ====  ==========  =====
Row    Pads  Needed      Pitch
=====  ====  ==========  =====
West   25    2,026 um    94 um
North  24    1,945 um    98 um
East   29    2,350 um    81 um
South  18    1,459 um    129 um
=====  ====  ==========  =====

The east row sets the limit: at a pitch of 81 um its bond pads (70 um wide,
5 um in from each pad's edge) stand 11 um apart, against the kit's
recommended 8.4 um (Pad.bR), and a 1 um filler fills each gap between I/O
cells. A die below 2,990 um would be pad-limited by this row. The floorplan
stage checks every row against the ring and would size the die by the
widest row if one needed more.

Macro halos are at least 40 um; a channel that holds cells is twice the halo
plus its cell band (about 170 um for the west lane channel and the north
strip), and other channels are at least 80 um. These are the same as in
release 1.3: the macro places follow from the core edges and the channels,
so the smaller core takes its 45 um out of the counter bands (453.6 um high,
498.9 um before), the south gap between the banks (689.1 um, 734.7 um
before) and the free logic area between the lanes, the window and the
banks. The grid straps, spare-cell tiles and decap regions are laid out from
the core's own edges and the units' cells, so they follow without change.

Maximum frame length (design review R9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

12.5 M singles/s over 1,024 crystals is 12.2 k singles/s per crystal. A
crystal at twice that rate reaches 65,535 in 2.7 s, so FRAME_LEN is limited to
2 s (48,800 counts at twice the mean rate). A count that saturates anyway sets
frame flag 2.

Shift tester budgets (design review R5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shift runs core_clk at 40 ns. The tester drives the scan-ins with 10 ns input
delay and samples the scan-outs with 10 ns output delay against core_clk, which
leaves the far lane pads and the east output pads most of the period for
their routes.

Counter bank placement
~~~~~~~~~~~~~~~~~~~~~~

pair_gen in the centre sends one increment stream to each counter bank, and
the frame timer reads all four banks when a frame closes. The counter update
logic is the largest dense block after the window, and it runs every cycle in
the virus load. Two banks therefore stand in the south corners and two on the
side edges above them, so that each pair faces one band of update logic of
about 450 um between them. The bands lie next to the south supply pad pairs
and the lower side pairs, and the TopMetal2 straps are doubled over them. The
690 um gap between the south banks holds the frame timer, the SPI slave, the
register file, the BIST controller and the reset synchronizers beside their
pads, and takes core_clk into the core. Pins of the south banks face north;
pins of the side banks face south, since an SRAM keeps its pins on one edge
and only R0, MX, MY and R180 are allowed.

Placement density
~~~~~~~~~~~~~~~~~

The global placement aims at a density that spreads the logic over all rows
instead of packing it into the centre. Its target is the final utilization of
the rows plus a headroom::

  density = cells x growth / rows + headroom

The rows left between macros and halos cover 2,850,909 um2 in the core of
release 1.4 (3,058,322 um2 before), and the cells with scan flops 980,941
um2. Repair, clock trees and hold repair grew the cell area by 10% in layout
run routing_5, which gives a final utilization of 0.378. A headroom of 0.08
leaves each bin room for the decap and spare cells placed beside the logic
and for local repair buffers, so the target is 0.46, against 0.60 in the
layouts before routing_5, when about 70,000 cells were packed into the
centre and the south band stayed empty.

Spare cells
~~~~~~~~~~~

Spare cells allow a fix in the metal layers only. 48 groups are shared out
over tiles of 240 um in proportion to the logic cells in each tile (largest
remainder), and each group is placed at the centre of gravity of its tile's
cells, so every unit has spares within about one tile. A group holds 14
cells: two nand2_2, two nor2_2, inv_4, and2_2, or2_2, xor2_1, a21oi_2,
o21ai_1, mux2_2, buf_4 and two scan flops (sdfrbpq_1), which covers an added
gate, an inverted or muxed select and a one- or two-bit register. Their inputs
are tied low by the group's own tie cells (at most eight pins a tie cell), a
flop's RESET_B is tied high, and the flops hang on the core clock, so a fix
needs no clock wiring. Gates and tie cells are kept from repair; the flops
stay free, since the tree builder stops on a flop that it may not touch. The
672 spare cells and 240 tie cells are not part of the synthesized cell count.

Test-mode clock trees
~~~~~~~~~~~~~~~~~~~~~

In test mode the link and SPI registers run on core_clk through the test
inputs of their clock muxes. Built from the functional constraints, the trees
behind the muxes started at their own pads and were not balanced against the
core tree; the test input then took core_clk over one buffer from the south
pad to the northwest corner, and the link registers were clocked 0.5 ns after
the core registers (layout run routing_1). The tree is now built from the
capture mode's constraints, where the muxes' test inputs are part of the core
tree, so the tree builder balances the branches behind them. On the routed
database of layout run routing_10 the link registers arrive 0.086 ns after
the core registers' mean and the SPI registers 0.051 ns before it at the slow
corner, in the capture mode:

========  ==============  ==============
Tree      Slow corner     Fast corner
========  ==============  ==============
core_clk  2.279 ns        1.047 ns
link      +0.086 ns       +0.032 ns
SPI       -0.051 ns       -0.064 ns
========  ==============  ==============

The link and SPI rows give the mean arrival against that of the core
registers. The tree builder balances the branches behind the muxes to about
0.15 ns, on the placement's estimate of the wires: after the tree of
routing_10 the offsets were +0.134 and -0.139 ns at slow (routing_9: +0.138
and -0.108 ns), and routing then moves each tree by its own amount, since the
trees differ in how much of their delay lies in long wires (routing_9 ended
at +0.002 and -0.147 ns, routing_8 at +0.081 and -0.151 ns). The offsets act only in the capture mode, where
core_clk clocks every register, and sign-off's slack and clock checks pass
there. Their cost is hold cells on the capture-mode paths from core
registers to link registers (the Gray pointers into the link domain's
synchronizers), which ``make hold-trees`` counts: 281 in routing_8, 296 in
routing_9 and 113 in routing_10. Nothing is fixed for them.

In the functional modes the link tree keeps its own pad, and the 36 lane
capture flops keep their short branch (0.572 ns mean and 0.578 ns largest
insertion at slow in routing_10).

Scan-enable tree
~~~~~~~~~~~~~~~~

On the routed database of routing_13 a change at the scan_en port reaches the
10,602 SCE pins of the scan flops and the 131 test enables of the clock gates
after 1.30 to 2.11 ns at the slow corner, the input pad's delay included,
with edges of at most 0.38 ns there (the flow's routed clock report). With
scan_en changing 10 ns after a core_clk edge, every scan flop and gate sees
the new value at most 12.1 ns after the edge, which leaves about 28 ns of the 40 ns shift period before the
next edge.

Hold margin
~~~~~~~~~~~

Sign-off must read at least 0.1 ns of hold at the fast corner, with the
fill's bound included. Each stage that repairs hold does so to 0.1 ns plus the
error of its own timer against sign-off, taken endpoint by endpoint on
routing_7 over paths that the later stages left unchanged (run record Hold
padding before routing). The placement estimate of the clock-tree stage
reads hold up to 0.036 ns better than sign-off on 99% of the endpoints, so
that stage repairs to 0.135 ns and leaves the rest to the later stages. The
global-route estimate errs by as much (0.035 ns), and the flow's extraction
of the routed database by 0.031 ns on 99% and 0.058 ns at most. Global
routing and the ECO stage therefore repair to 0.15 ns, the same margin as the
last stage, so that the routed database needs few new cells. The ECO stage
mends only endpoints below the margin.

The lane SRAMs' fast views ask 0.26 to 0.39 ns of hold, which grows as the
clock edge at the SRAM slows (0.30 ns at 0.02 ns against 0.42 ns at 0.15 ns)
and falls as the data edge slows. The SRAMs are clocked ahead of the
registers that drive them, behind a buf_16 at the SRAM (Clocks). The fill's
bound took 0.006 ns of hold in layout run routing_5.

Metal fill spacing
~~~~~~~~~~~~~~~~~~

Metal2 to Metal5 get a second fill pass between the routes, after the kit's
own fill. Its shapes keep 0.43 um from each other and a set spacing from the
wires of their layer. Extraction does not see the fill, so its effect on
timing is bounded apart: every wire edge that faces fill within 2 um gets
twice the parallel-plate capacitance to grounded fill (2 eps t l / s for
thickness t, facing length l and spacing s), and the pass's share of the bound
falls as 1/s. A wider spacing leaves less room for fill, while the kit asks at
least 25% in every 800 um window of each metal and 35% of Metal2 over the
die. Each metal therefore takes the largest spacing that keeps its lowest
window at 27% or more, 2 points above the limit. On a trial build of
layout run routing_6 (commit 65a8f0c):

=======  =============  =============  =============  =============  =============
Spacing  Metal2 global  Metal2 lowest  Metal3 lowest  Metal4 lowest  Metal5 lowest
=======  =============  =============  =============  =============  =============
0.43 um  41.00%         27.00%         31.86%         31.83%         38.59%
0.6 um   40.34%         25.02%         27.47%         30.97%         35.57%
0.8 um   39.09%         21.23%         24.17%         26.81%         33.74%
1.0 um   38.15%         18.43%         21.51%         24.18%         31.49%
=======  =============  =============  =============  =============  =============

Metal2 keeps 0.43 um, Metal3 and Metal4 take 0.6 um and Metal5 1.0 um. The
lowest windows lie over the merge and window logic in the middle of the core.
The kit's own fill, 0.42 um from wires, made 0.006 ns of the 0.314 ns bound of
routing_5 (func, slow corner), so the second pass sets the bound.

Decap
~~~~~

Decap cells (sg13g2_decap_8 and sg13g2_decap_4) fill every free gap of a row
that comes within 5 um, in that row or the rows beside it, of a cell of the
counter banks, the window or pair_gen, or of a buf_8 or buf_16 of a clock
tree. A long gap is filled whole, so some decap stands further from the
logic. The cells are placed before detailed routing, so that the router keeps
its Metal1 clear of them. Their capacitance at 1.2 V, from the kit's typical
models, is 35.5 fF and 17.9 fF. Layout run routing_10 holds 56,246 decap
cells on 686,511 um2 (routing_9: 70,938 in the larger core). The bound below
was computed on routing_7, which held 67,447 on 823,678 um2, and again on
routing_10.

Each region draws the charge of its cycle, Q = P / (V f), at the virus power
of sign-off run signoff_full_7. Within a cycle the droop is bounded by
treating the grid as one resistance R from the pads, the static drop over the
rail current (6.91 mV over 136 mA, 50.8 mOhm), with the decap C at its end: a
current step Q / t droops by (Q / t) R (1 - exp(-t / RC)), which is below both
the grid's own drop for the whole chip's charge and the region's Q / C. With
the charge drawn within 1 ns or 2 ns of the clock edge (``make
decap-estimate``, each decap cell counted for the nearest region cell within
60 um):

=============  =========  ===========  ========  ========  ==========  ==========
Region         Power      Charge       Decap     Q / C     Bound 1 ns  Bound 2 ns
=============  =========  ===========  ========  ========  ==========  ==========
counter banks  7.2 mW     60 pC        705 pF    86 mV     69 mV       35 mV
window         9.0 mW     75 pC        621 pF    121 mV    69 mV       35 mV
pair_gen       3.4 mW     28 pC        291 pF    97 mV     69 mV       35 mV
clock buffers  2.5 mW     21 pC        96 pF     214 mV    69 mV       35 mV
=============  =========  ===========  ========  ========  ==========  ==========

The grid's drop binds in every region: the whole chip's 1,360 pC a cycle
through 50.8 mOhm gives 69 mV if drawn within 1 ns and 35 mV within 2 ns,
5.8% and 2.9% of 1.2 V. This is a bound and not a transient analysis. It
leaves out the package, the intrinsic capacitance of the idle cells, which
would lower it, and the shape of the current within the cycle. 16,205 decap
cells lie more than 60 um from every region cell, in long gaps, and are not
counted for any region.

On routing_10, at release_5's virus power (122.4 mW, the gated design), the
whole chip draws 1,020 pC a cycle through 48.7 mOhm, which bounds the droop
at 49.7 mV within 1 ns and 24.8 mV within 2 ns (``make decap-estimate``). The
regions hold 672 pF (counter banks), 516 pF (window), 220 pF (pair_gen) and
140 pF (clock buffers) of decap; the grid's drop binds everywhere but in the
counter banks, whose own Q / C is 28 mV.
