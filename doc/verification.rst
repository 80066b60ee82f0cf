Ascolite-CP verification
========================

The reference model and the specification came before the RTL. The model is
a bit-exact Python description of the merge order, the window tests, the
records, the counters, the frames and the estimator's integer arithmetic, with
hand-computed unit tests. The top-level testbench was written from the
specification, apart from the RTL, and checks the chip at its ports only. Its
runs checked against the model read stimulus and expected records that the
case generator writes from the model. Its directed runs compute their
expected records from the specification's formulas themselves.

Testbench runs
--------------

The bench has twelve runs, the most that the sign-off takes. A run may name
several tests joined by "+" (``+test=counters+counter_reads``), which run in
turn. Each run ends with BENCH PASS or a list of failures. A run marked +
below also runs the tests that its row names after "then".

================  ============================================================
Run               What it shows
================  ============================================================
workload+         four lanes at line rate over two frames; pair, frame and
                  rate records against the model; the accepted singles rate
                  (figure singles_msps) and the port-to-port latency; then
                  drain: a 72-item backlog of one lane and then of two lanes
                  must leave at no more than 2.15 and 1.1 core cycles an item,
                  timed by two prompt pairs on the bus (figures
                  drain_one_lane_cycles and drain_two_lanes_cycles)
virus             all lanes full with beats that complement each other, wide
                  windows, every pair enabled and 5 us frames, so that every
                  SRAM is busy and the estimator pass runs; the overrun flag
                  on the frame that overran; the activity for power and IR
                  drop, with each lane's singles rate, its pin toggle rate
                  and the pass's share of the power window held to floors
                  (see `Virus load`_)
r1                the review's marker sequence against the model, then random
                  lagging and idle lanes
r2                one lane 20 us late with markers only for 104 us, then all
                  lanes full at that skew with coincidence bursts; no drops
windows+          pairs at every window edge, energy limits and pair-mask
                  cases; prompt against delayed rate for uncorrelated singles
                  (within 4 sigma); wide windows that overfill the bus, with
                  dropped pair records counted and flagged and rate records
                  keeping their share; an arrival whose 16th entry back
                  matches while the 17th would, once in the prompt and once
                  in the delayed window, with exactly one record each; then
                  offset_change: DELAY_OFFSET changed from 3,200 to 0 while
                  pair_gen is behind, and every delayed record must carry
                  d - D for the D of its own match, some of the old offset
                  leaving over 1 us after the write
resets (2 runs)   rst_n at the 30 ns minimum stepped over the lane FIFO
                  crossing, datapath and lane resets stepped over a slot, all
                  resets together, rst_n over the SPI handshakes, an access at
                  once after each reset, frame 0 after each clear; from random
                  start states
bist              BIST three times in mid-traffic at shifted phases; status;
                  a second start ignored; a counter read during BIST
counters+         counter clear after rst_n, a datapath reset in mid-frame and
                  in mid-pass, and the next frames record for record (review
                  item R4); then register clipping, a delayed count saturating
                  in frame 0, the flag, and a clean frame 1 (review item R9);
                  then counter_reads: 16 counter reads of each bank while its
                  lane sends one single per slot, each started one core cycle
                  later in the slot (see `Mutants and coverage`_)
r7+               a stopped lane taken out by the watchdog (one silent slot
                  does not fire it, three do), a stale lane enabled again that
                  holds the merge with late drops and no watchdog until its
                  time moves on, a 200 us lane reset, frame errors on every
                  lane; then watchdog_marker (a lane that stops after a marker
                  is out within 0.5 us and the merge goes on),
                  watchdog_late (a lane 12 slots behind enters by its enable
                  bit and by its lane reset, drops 6 to 13 items as late and
                  stays in) and watchdog_clear (15 datapath clears with
                  link_clk 1% slow and each lane's first frame beat stepped
                  over the slot, no watchdog; a lane silent after a clear is
                  out within 0.5 us while the others go on)
spi               reset values, field masks, clipping, spi_cs_n rising 1 to
                  200 ns after the last clock of a write, cut and long
                  transfers, the process monitor's eight periods, saturated
                  lane counts cleared by lane resets
freeze            lane 3 repeating one timestamp for 100, 140, 200 and 360 us
                  while the other FIFOs overflow, then lane resets of all
                  lanes, and after 200 us of lane 3 alone; no late drop, no
                  watchdog, and the merge flows again; a datapath reset with
                  the lanes' time base 1 ms back, again with no late drop
================  ============================================================

The runs also pass in the four-state simulator (``make sim``), and the sign-off
runs them on the synthesized and the routed netlists from three random starts
and from all ones.

Run freeze came from a failure of the RTL frozen at commit 73c993a: with
lane 3 frozen for 100 us instead of 360 us, all four lanes counted late drops
and all four watchdogs fired after the lane resets. The cause was the 24-bit
late check against a merge output that had stood still for more than 131 us.
The run covers stalls on both sides of that range, and the RTL compares whole
timestamps since commit 5784ead.

Virus load
~~~~~~~~~~

The sign-off takes the power for the drop analysis between the times that the
virus run prints as ``virus_from_ns`` and ``virus_to_ns``. This window opens
2 us after the first rate record of the estimator pass and closes while every
lane still holds more than one STATUS read (63 slots) of singles. The run
measures the following at the ports over the same window, and fails when a
figure is below its floor.

==========================  ==================  ========  ================
Figure                      Highest rate        Floor     Measured
==========================  ==================  ========  ================
``virus_laneN_msps``        12.5 M singles/s    12.375    12.48 (each lane)
``virus_laneN_toggle_pct``  about 78%           70        76.1 to 76.7
``virus_pass_pct``          100                 100       100.0
``virus_bus_busy_pct``      100                 90        100
==========================  ==================  ========  ================

A full lane carries one single in each 80 ns slot, and the window's edges cut
less than one slot, so the rate floor is 99%. The toggle rate is the share of
link cycles in which a lane data pin changes. Each free field of a virus
single is the complement of the beat before it, which gives about 78% once the
zero bits of beat 0 and the upper timestamp bytes, which move only with time,
are counted. Random beats give 50%, and the floor is 90% of 78%. The pass
share is the part of the window between the first and the last rate record of
the pass, which must cover all of it. The measured figures are from the
four-state simulator (seed 1) and match the bench run of signoff_full_10.

The sign-off's bench may not reach inside the design, so the SRAM access
rates are measured by a monitor that binds counters to the SRAM macros' pins,
``scripts/virus_sram_monitor.sv``. It is added to the bench's file list in
the four-state simulator and run with ``+test=virus``. It fails with an error
when a rate is below its floor or a macro has no counter.

================================  =======  ======  ==============
Figure (accesses per core cycle)  Highest  Floor   Measured
================================  =======  ======  ==============
``virus_fifoN_write_per_cycle``   0.25     0.2475  0.250
``virus_fifoN_read_per_cycle``    0.25     0.225   0.250
``virus_bankN_access_per_cycle``  1        0.6     0.736 to 0.763
================================  =======  ======  ==============

A lane FIFO writes both words of every item and reads them back, one item per
eight link cycles. The write floor is 99% for the window's edges, and the read
floor 90%, because the merge can take twice the offered rate and reads trail
the writes only by the change of the FIFO's fill. A counter bank takes one
access per cycle. At the virus load its updates (12.5 M singles/s per sector
and 0.78 delayed entries per single at the 15.6 ns width, a read and a write
each) give at most 0.45, so the floor of 0.6 also needs the pass's reads and
clears. ``make check-virus-sram`` runs the monitor, and
``make check-virus-sram-bad`` runs it on the idle lane below and passes only
when it fails on bank 2; both are part of ``make checks``, and the bad case
of ``make test``. The figures above come from its run at seed 1 in the project's
own checks of signoff_full_13 (signoff_full_12: banks 0.728 to 0.754).

With ``+virus_idle_lane=2`` lane 2 sends markers only. The run then fails
with::

  BENCH FAIL: lane 2 carried 0.00 M singles/s in the virus window, floor 12.375
  BENCH FAIL: lane 2 pins toggled in 41.3% of link cycles, floor 70.0%

and the monitor with::

  SRAM ACTIVITY FAIL: bank 2 SRAM took 0.402 accesses per cycle, floor 0.60 of 1.00

The plusarg is read only by the virus run.

Window depth
~~~~~~~~~~~~

The last case of the windows run sends 17 qualified singles ahead of an
arrival, with the 16th and the 17th back in its sector pair and the 15 newer
ones in disabled pairs, once for each window. In a copy of the RTL that tests
17 entries the case fails with::

  BENCH FAIL: window depth case: pair record 01951d4032080000 does not come from a 16th entry back
  BENCH FAIL: window depth case: pair record 4199364190080000 does not come from a 16th entry back

and in a copy that tests 15 it fails on the missing records of the 16th entry.
Both copies passed the run's model-checked cases, which do not reach that
deep.

Review cases
------------

Each finding of the design review has its run in the review table. Two of the
second review's cases are checked only in part by the bench: the six-cycle
merge-to-out_queue bound is an assertion in pair_gen for the first record and
a monitor of the project's target check for the whole path (five cycles in
the workload run), and the 150 ns bound on a stall episode from the skew
budget is not measured.

Mutants and coverage
--------------------

The sign-off draws 30 mutants over all modules and 20 in control logic; the
bars are 26 and 14 caught. The draw follows the RTL, so its numbers differ
from one release's RTL to the next. Tests were added for every survivor that
a port can show (mutants 7 and 105 of release 1.1's draw, in the r7 and
counters runs, and mutant 91, the merge's last item kept through rst_n, in
the freeze run). From release 1.3 to release 1.4 the bench was a locked file
set, and the survivors of the gated RTL were listed for its next change.
Release 1.5 unlocks it and adds one test, counter_reads. Nothing else in the
bench changed. No run, assertion, case or expected output was removed or
changed, and the RTL is the same as release 1.4's.

The counter_reads test reads each bank during traffic on its own lane, which
sends one single per lane slot to crystal 21 of its sector. Frames are set to
2 s, so no frame ends during the test. Sixteen reads are made per bank, and
each COUNTER_ADDR write starts one core cycle later in the slot than the one
before, so that the requests meet every cycle of the bank's update pattern.
The second round of eight is shifted by half a cycle. Each read must set
COUNTER_ADDR bit 31 within four polls. Its word must hold only the singles of
half 0, at least the singles sent when the write started and at most those
sent so far, and never fewer than the read before. A read of the idle bank
must return exactly the singles sent (4,504 per bank). It runs in the
counters entry, because the sign-off takes twelve runs, and adds 2.5 s to
that run in the sign-off's bench (6.5 s to 9.0 s).

The bench's diff against release 1.5 (commit 83c4e74) is the new file
``tb/tb_flow.svh`` with the five tests drain, offset_change, watchdog_marker,
watchdog_late and watchdog_clear (383 lines), the stale-lane step of r7 in
``tb/tb_directed.svh`` (73 lines added, 15 removed), the dispatch and the
link's half period and per-lane beat shift that watchdog_clear steps in
``tb/tb_ascolite.sv`` (18 added, 6 removed), and three run entries of
``design.json``, which became ``+test=workload+drain``,
``+test=windows+offset_change`` and
``+test=r7+watchdog_marker+watchdog_late+watchdog_clear``.

==============  ====================  ====================  ====================
Figure          signoff_full_10       signoff_full_12       signoff_full_13
                (release 1.4)         (release 1.5)         (release 1.6)
==============  ====================  ====================  ====================
All mutants     27 of 30 (90%)        27 of 30 (90%)        27 of 30 (90%)
Control         17 of 20 (85%)        18 of 20 (90%)        18 of 20 (90%)
Survivors       1, 19, 24, 96, 108,   1, 19, 24, 96, 109    1, 19, 24, 96, 109
                109
Lines           99.1%                 99.1%                 99.2% (1,177 of 1,187)
Branches        97.2%                 97.2%                 97.2% (524 of 539)
==============  ====================  ====================  ====================

Each survivor of signoff_full_10, with its result:

====  ==================================  ========================================
No.   Mutant                              Result
====  ==================================  ========================================
1     counter bank read-in-flight next    Only timing changes that the
      value inverted (the value chosen    specification leaves free. The bit
      after a clear)                      toggles while the bank is idle, so a
                                          read waits at most one cycle and is
                                          then issued on consecutive cycles
                                          until its result. Updates have
                                          priority and a read does not write,
                                          so no update moves. The register file
                                          takes the first result, whose value
                                          may include one more queued update,
                                          which the interface reference leaves
                                          free (section Where requests meet).
                                          An estimator pass request can wait up
                                          to two cycles, and the pass length is
                                          not specified to the cycle.
19    saturation guard of a 32-bit        Not reachable in the bench's time.
      delayed total stuck at 0            The total of a half starts at 0 after
                                          rst_n, a datapath reset and each
                                          boundary of its half, and no register
                                          writes it (interface reference,
                                          section Registers: DELAYED_TOTAL is
                                          read-only). It counts at most one
                                          entry per core cycle, so the guard
                                          acts only after 2^32 - 1 cycles
                                          (42.95 s) in one frame. Timestamps
                                          that follow time give at most
                                          2 x 10^8 in a 2 s frame
                                          (specification, section Frames).
                                          Only a lane that repeats one
                                          timestamp can hold a frame open that
                                          long, and at 0.4 to 0.7 ms of chip
                                          time per second of simulation the
                                          bench would need about 18 hours. The
                                          scan chains, which could preset the
                                          total, exist only in the netlist.
24    link clock inverted at a FIFO       Equivalent at the ports. Every
      SRAM's write port                   write-port input of the FIFO SRAM
                                          comes from a flop on the rising edge
                                          of link_clk, so the inverted clock
                                          makes the same write half a cycle
                                          early. A word is read only after the
                                          write pointer has passed it and
                                          crossed through two flops, and a
                                          write that the mutant makes before a
                                          lane reset lands in a slot that is
                                          written again before it is read. BIST
                                          writes use A_BIST_CLK.
96    one path that sets the overrun      Only timing changes that the
      flag                                specification leaves free. The
                                          closing wait is five cycles instead of
                                          four, so the frame record and the
                                          pass move one cycle later. No event
                                          of the ended half can come in that
                                          cycle, because closing waits until
                                          none of its updates is pending. A
                                          boundary is skipped while the pass
                                          runs (specification, section Frames),
                                          and the pass length is not specified
                                          to the cycle, so the only other
                                          difference is the overrun flag of a
                                          boundary item that arrives in the
                                          exact cycle the pass ends.
108   a counter bank's read request       Caught by counter_reads: reads 0, 6, 8
      held for one cycle only             and 14 of sector 0 never set
                                          COUNTER_ADDR bit 31.
109   a lane FIFO's late mode never       Equivalent on every input that the
      left after the first item           specification allows. Late mode is
                                          set whenever lane 1 enters the merge,
                                          after rst_n, a datapath reset, a lane
                                          reset or a re-enable, and in the good
                                          design it is left at the first item
                                          that is not late. While lane 1 is in
                                          the merge, the merge takes an item
                                          only when lane 1 has a head and takes
                                          the earliest head (specification,
                                          section Merge), so the last merged
                                          timestamp never passes lane 1's
                                          oldest item not yet taken. Lanes are
                                          time-sorted and the merge's modular
                                          compare needs every pending timestamp
                                          within 2^39 LSB of the others, so no
                                          later item of lane 1 is older than
                                          the last merged one, and keeping late
                                          mode set drops nothing. Only an
                                          unsorted lane, which the
                                          specification excludes, would show
                                          it.
====  ==================================  ========================================

The arguments for mutants 1, 24, 96 and 109 are written from the
specification and the RTL. No formal proof was run, and mutant 1's reading
(the bit toggles while the bank is idle) is taken from the survivor's note
and was not traced in the mutated netlist.

Mutant 108 was first analysed with a probe outside the bench
(``tests/probes/mutant108/run.sh``), which is kept as the smaller test of the
same hole. The sign-off's mutation does not leave read_pending unset, as its
one-line description suggests: in the mutated netlist the bit's hold term is
cut, so a request is kept for the one cycle after the register file raises
it. A bank that is idle in that cycle issues the read at once. Every counter
read of release 1.4's bench was made after the traffic had stopped, and a
monitor bound to the banks counted 44 read requests in the twelve runs, none
of which met a busy bank (probe run on commit a35ad11). The probe sends one
single per lane slot to bank 0 and starts 16 counter reads, each one core
cycle later in the slot than the one before. On the good RTL all 16 complete,
4 of them after waiting behind an update. On the mutated RTL, and on the
sign-off's own mutated netlist of signoff_full_10 with mutant 108 selected,
reads 0, 6, 8 and 14 never set COUNTER_ADDR bit 31. The probe runs in about
10 s and exits non-zero unless the good RTL passes and the mutated copy
fails. A copy with mutant 1 in place of mutant 108 completes all 16 reads,
as the reading of mutant 1 above expects.

Unit testbenches
~~~~~~~~~~~~~~~~

Three unit testbenches in ``tests/unit`` check parts of the datapath against
references of their own. ``merge_window_tb`` drives the merge, the window and
the pair generator from four time-sorted lanes that start just below the
40-bit timestamp wrap, and compares the merge order, every prompt and delayed
record and every counter update with a reference window, in three runs (gaps
up to 2,500 and 300 ticks, and a delay offset of 100). ``counter_bank_tb``
runs one bank on a model of its SRAM through a clear with a register read
waiting behind it, random coalesced updates near saturation, an estimator
pass over the other half and register reads during updates, and compares
every word at the end (64 and 6 crystals). ``lane_tb`` sends items on a link
clock 1.4% slower, then 1.4% faster, than the core clock, and checks the
crossing through a full FIFO, frame errors, the watchdog, late drops and a
lane reset. The counter bank's testbench no longer built once the clock gates
got a scan_en port, and none was run by make. Release 1.5 ties scan_en low in
all three, connects the late check's last timestamp at the merge's 40-bit
width in the lane and merge testbenches, and changes no check. ``make unit``
runs all seven runs in the four-state simulator in about 4 s as part of
``make test``. The counter bank testbench uses bank 1, so it does not see
mutant 108, which the sign-off plants in bank 0, but it times out when the
same fault is placed in bank 1. ``make check-unit-bad`` runs the merge and
window testbench on a copy of the RTL whose prompt test is changed from
``< coinc_width`` to ``<=``, and passes only when every run reports a wrong
record and ends with FAIL (``record 113 is 2974810001fffffc``, 143 errors, on
seed 1).

Release 1.2's mutant 29, a bank's SRAM enabled in every cycle, shows only in
power; release 1.3 shows it there (the bank SRAMs draw 0.18 mW in the idle
interval against 23.7 mW on the virus load, run record Clock gating).

Coverage of all runs together reached 99.2% of lines (1,177 of 1,187) and
97.2% of branches (524 of 539) in signoff_full_13, and 99.1% and 97.2% in
signoff_full_12 to signoff_full_9 (98.4% of branches in signoff_full_8). The gated RTL has fewer
branches, since the gated registers lost their enable conditions, and the
uncovered ones are as before: the else arms of the estimator and BIST blocks
behind their own clock gates, default arms of unused state codes, a full rate
FIFO when a frame record is written, a saturated fit factor, a BIST failure
(the bench cannot make a faulty memory), and a clear that meets a waiting
counter read.

Own checks
----------

Each of the project's own checks has a bad input in the test cases, on which
it was seen to fail. ``make checks-bad`` runs them all, and ``make test`` runs
that.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Bad input that it fails
   * - simulator runs (``make sim``)
     - an unknown run name
   * - floorplan and scan targets
     - a floorplan that breaks its targets
   * - scan shift through eight chains
     - a netlist with one chain broken
   * - no unknown output after reset
     - a netlist with one reset pin cut
   * - TopMetal2 spacing
     - two wide lines 3 um apart over 80 um
   * - signal and clock wire on Metal1 to Metal5
     - a routed DEF with one signal wire on TopMetal1
   * - targets (utilization, skew, insertion, latency)
     - floorplans below (38.35%) and above (59.64%) the 53 +- 0.5% band, a
       clock report and a latency over their limits
   * - scan enable of every scan flop
     - a netlist with one SCE pin fed by a gate
   * - model tests
     - a prompt test changed from < to <=
   * - unit testbenches (``make unit``)
     - a copy of the window whose prompt test is changed from < to <=
   * - own timer against sign-off (``make timer-compare``)
     - the worst func paths of a sign-off run that read the flow platform's
       older Liberty
   * - hold endpoint report (``make hold-endpoints``)
     - a report that names an endpoint the database does not have
   * - current density (``make check-em``)
     - a strap narrowed below its current, a current file without its header,
       a missing rail
   * - I/O bounce, linear estimate (``make check-io-bounce``)
     - all 18 outputs on one supply pair, a Liberty without the pad cell in
       use, RTL copies with an unknown drive, a missing output pad and an
       unparsed pad line
   * - I/O bounce on the pad ring, transistor level (``make check-io-bounce-spice``)
     - a deck that stops with "Timestep too small", a deck with a missing
       measurement
   * - I/O ring deck (``make check-io-ring-bad``)
     - the ring deck without the other pad cells and with every cell lumped on the worst pair, each of which must lower the quiet output by over 5 mV, and a figure file in which the bare deck did not move
   * - bus at the receiver's levels (``make check-bus-receiver``)
     - a setup slack that is negative at VIH, a missing port, an unparsed
       slack line, a missing hold report, a push-out table without a row
   * - lane inputs while the bus switches (``make check-lane-input-margin``)
     - a low level 0.04 V from the trip point, a waveform that ends early, a
       sweep that never ends (the slow deck with the resistor's substrate
       floating)
   * - virus SRAM access rates (``make check-virus-sram``)
     - the virus run with lane 2 idle, which leaves its FIFO and counter bank
       below the floors
   * - power by unit and kind (``make power-loads``)
     - a power table without an SRAM's row
   * - enable duty and gating estimate (``make gating-estimate``)
     - a window that ends before it starts, a gate without a group size
   * - slack at the clock gates' enables (``make gating-slack``)
     - a timing folder whose script names no libraries
   * - port slack (``make io-slack``)
     - a mode without a lane port's hold path, an unknown mode, a missing
       SPEF
   * - flow against sign-off (``make flow-vs-signoff``)
     - a flow report without the capture mode
   * - hold cells per stage (``make hold-cells``)
     - a hold cell missing from the power report
   * - hot spots from the drop map (``make hotspots``)
     - a voltage file with no nodes
   * - grid ECO clearance
     - a strap 3 um from another net and a stray via
   * - pad table (``make pad-table``)
     - a ring with a pad missing
   * - probe of mutant 108 (``tests/probes/mutant108``)
     - the mutated copy itself, on which it must fail while the sources pass
   * - hand-off (``make handoff``)
     - a sign-off report of another GDS, a hot-spot log written for another
       database

The functional and BIST constraints drop the hold check to every scan flop's
SCD pin and bound its setup path by a maximum delay, because scan_en is held
at 0 in those modes and SCD then cannot reach Q. These are exceptions inside
one clock, and ``make check-scan-enable`` gives their proof on the final
netlist: it traces each scan flop's SCE pin back through buffers, inverters
and the scan_en input pad, and fails unless every one reaches the scan_en port
with an even number of inversions. An SCE pin tied low by a tie cell, as on
the 96 spare flops, holds SCD off in every mode and is counted apart; a
tie-high or any other driver fails. On the final netlist of routing_13 all
10,602 chain flops pass and the 96 spare flops are tied low (own checks of
signoff_full_13). Its bad input is a netlist whose second flop takes SCE from a
NAND gate. The scan shift check likewise leaves the spare flops, whose SCD
sits on a tie net, out of its count of chain flops.

The routing layer check (``make check-routing-layers``) reads the routed
database, by default the final DEF with the flow's LEF views, and walks the
wires of every net but VDD, VSS, IOVDD and IOVSS. It counts wire segments,
patches, special wires and vias per layer, names the first offending nets,
and fails when any of them lies above Metal5 or when no routed signal wire is
found. Port pins are reported apart and are not counted as wire, because each
port has its pin on its pad's or bond pad's own pin on TopMetal2. A port pin
above Metal5 that lies outside every pad and bond pad fails the check. The
shapes of the pad and bond pad cells belong to their masters and are not
read. The bad input is a small generated DEF with one TopMetal1 wire on a
signal net, beside a port pin on a bond pad and supply straps on both top
metals. The check was seen to fail on it with exactly that one wire, which is
what ``make check-routing-layers-bad`` requires.

On the final layout of routing_13 the check passed with the figures below
(own checks of signoff_full_13). Of 57,244 signal and clock nets, 57,049
carry routing, and the rest need none (port nets whose pin lies on the bond
pad, and nets with one terminal). All 64 port pins lie on TopMetal2 on their
bond pads, and the 397 pad cells and 96 bond pads were named apart.

==========  =============  ===========  ===================================
Layer       Wire segments  Length (um)  Vias to the layer above
==========  =============  ===========  ===================================
Metal1      91,929         90,896       207,374 (Via1)
Metal2      312,441        993,909      187,914 (Via2)
Metal3      158,555        1,427,565    41,101 (Via3)
Metal4      35,138         948,359      15,996 (Via4)
Metal5      14,734         772,786      0 (TopVia1)
TopMetal1   0              0            0 (TopVia2)
TopMetal2   0              0
==========  =============  ===========  ===================================

Known weaknesses
----------------

* A design that drops and counts pair records while its FIFO is not full
  would pass: only the drop count is checked against the missing records.
* A drop near a frame boundary may be flagged in either frame, and the frame
  still running when a run ends has no flag check.
* The bus-share check is made only while rate records are dense, over the
  first 200 rate records after each frame record of the wide-window case.
* Saturation is tested only in a frame of parity 0, and the virus run does not
  check record contents.
* The directed pair check compares record sets, not their order within one
  arrival, and does not model the window depth or the energy gate.
* The SRAM access rates of the virus window are checked only by the monitor
  in the four-state simulator on the RTL. The sign-off's bench and its
  netlist runs check the port figures alone.
* The survivors' reasons for mutants 1, 24, 96 and 109 are arguments, not
  proofs, and mutant 19 is not reached by any run (see `Mutants and
  coverage`_).
* watchdog_clear sweeps the clears after a datapath reset only; the clears
  after rst_n and after a BIST run take the same release path but are not
  swept. Its sweep reaches the 20-cycle edge of the watchdog's old limit only
  with link_clk 1% slow, in a window about 0.19 beats wide.
* offset_change sees only three records of the old offset leave more than
  1 us after the write, so a change of pair_gen's timing could leave that
  part of the check with nothing to judge, which then fails.
* The stale-lane step of r7 assumes that a lane enters the merge within about
  100 ns of its LANE_ENABLE write for its tight late-drop bound.
* A lane whose items stay older than the merge's last item holds the merge
  until software takes it out or its time moves on, and the other lanes
  overflow after about 20 us; the bench shows the hold for 15 us and then
  moves the lane's time on.
