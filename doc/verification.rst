Ascolite-CP verification
========================

The reference model and the specification came before the RTL. The model is
a bit-exact Python description of the merge order, the window tests, the
records, the counters, the frames and the estimator's integer arithmetic, with
hand-computed unit tests. The top-level testbench was written from the
specification by authors other than the RTL's, and checks the chip at its
ports only. Its model-checked runs read stimulus and expected records that
the case generator writes from the model; its directed runs compute their
expected records from the specification's formulas themselves.

Testbench runs
--------------

The bench has twelve runs. Each ends with BENCH PASS or a list of failures.

================  ============================================================
Run               What it shows
================  ============================================================
workload          four lanes at line rate over two frames; pair, frame and
                  rate records against the model; the accepted singles rate
                  (figure singles_msps) and the port-to-port latency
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
windows           pairs at every window edge, energy limits and pair-mask
                  cases; prompt against delayed rate for uncorrelated singles
                  (within 4 sigma); wide windows that overfill the bus, with
                  dropped pair records counted and flagged and rate records
                  keeping their share; an arrival whose 16th entry back
                  matches while the 17th would, once in the prompt and once
                  in the delayed window, with exactly one record each
resets (2 runs)   rst_n at the 30 ns minimum stepped over the lane FIFO
                  crossing, datapath and lane resets stepped over a slot, all
                  resets together, rst_n over the SPI handshakes, an access at
                  once after each reset, frame 0 after each clear; from random
                  start states
bist              BIST three times in mid-traffic at shifted phases; status;
                  a second start ignored; a counter read during BIST
counters          counter clear after rst_n, a datapath reset in mid-frame and
                  in mid-pass, and the next frames record for record (review
                  item R4); then register clipping, a delayed count saturating
                  in frame 0, the flag, and a clean frame 1 (review item R9)
r7                a stopped lane taken out by the watchdog (one silent slot
                  does not fire it, three do), a stale lane late-dropped, a
                  200 us lane reset, frame errors on every lane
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
four-state simulator (seed 1) and match the sign-off's bench run.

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
``virus_bankN_access_per_cycle``  1        0.6     0.728 to 0.754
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
of ``make test``. The figures above come from its run at seed 1.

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
bars are 26 and 14 caught. Tests were added for every survivor that a port can
show (mutants 7 and 105, in the r7 and r4 runs, and mutant 91, the merge's
last item kept through rst_n, in the freeze run). From release 1.3 on the
bench is a locked file set (``signoff lock`` compares it in every sign-off run
and in CI), so the survivors of the gated RTL got no new test; each is listed
here for the next change of the bench.

In signoff_full_9, on the gated RTL, 27 of 30 mutants and 17 of 20 control
mutants were caught (90% and 85%). Release 1.4's RTL, with one clock gate for
the registers that share an enable, draws the same six survivors (``make
function`` on commit 63299a1 and signoff_full_10). The draw follows the RTL,
so its numbers differ from release 1.2's:

====  ============================================  ============================
No.   Mutant                                        Why no port shows it
====  ============================================  ============================
1     counter bank read-in-flight next value        the bit toggles while the
      inverted (the value chosen after a clear)     bank is idle, so each SPI
                                                    counter read is issued twice
                                                    and returns the same word
                                                    twice; the register file
                                                    takes the first. Only a pass
                                                    request met by the repeat
                                                    moves a cycle (mutant 0 of
                                                    release 1.2)
19    saturation guard of a 32-bit delayed total    no bench run reaches 2^32
      stuck at 0                                    delayed coincidences in a
                                                    frame
24    link clock inverted at a FIFO SRAM's write    the write happens half a
      port                                          cycle early with the same
                                                    inputs (mutant 23 of
                                                    release 1.2)
96    one path that sets the overrun flag           the frame record and the
                                                    pass move one cycle later,
                                                    which the specification
                                                    leaves free (mutant 99 of
                                                    release 1.2)
108   a counter bank's read request held for one    every counter read of the
      cycle only (hold term of read_pending stuck   bench starts on an idle
      at 0)                                         bank, which issues it in the
                                                    next cycle; a read that
                                                    meets an update or its
                                                    write-back is lost, which
                                                    the mutant 108 probe shows
109   a lane FIFO's late mode never left after      items arrive in order after
      the first item                                a lane enters the merge in
                                                    every run, so the late check
                                                    finds nothing to drop
====  ============================================  ============================

Mutant 108 was analysed with a probe outside the bench
(``tests/probes/mutant108/run.sh``). The sign-off's mutation does not leave
read_pending unset, as its one-line description suggests: in the mutated
netlist the bit's hold term is cut, so a request is kept for the one cycle
after the register file raises it. A bank that is idle in that cycle issues
the read at once. Every counter read of the bench is made after the traffic
has stopped (the case checks, the r9 check and the directed read of the
counters run), and a monitor bound to the banks counted 44 read requests in
the twelve runs, none of which met a busy bank. All twelve runs and their
output ports are therefore the same as on the good RTL. The probe sends one
single per lane slot to bank 0 and starts 16 counter reads, each one core
cycle later in the slot than the one before. On the good RTL all 16 complete,
4 of them after waiting behind an update, and a read of the idle bank returns
exactly the singles sent. On the mutated RTL, and on the sign-off's own
mutated netlist with mutant 108 selected, reads 0, 6, 8 and 14 never set
COUNTER_ADDR bit 31. The bit is not redundant and the design is correct. The
case "SPI counter read and pending updates of that word" of the interface
reference (section Where requests meet) is not exercised by the bench, which
is a bench hole: at its next change, the bench is to gain a counter read of
each bank during traffic on its lane, started in every cycle of the lane
slot. The probe runs in about 10 s and exits non-zero unless the good RTL
passes and the mutated copy fails. The same probe passes with mutant 1.

The unit testbench of the counter bank (``tests/unit/counter_bank_tb.sv``),
which does read during updates, no longer builds since the clock gates'
scan_en port was added; neither make nor CI runs it, and it is not part of
the sign-off's bench.

Release 1.2's mutant 29, a bank's SRAM enabled in every cycle, shows only in
power; release 1.3 shows it there (the bank SRAMs draw 0.18 mW in the idle
interval against 23.7 mW on the virus load, run record Clock gating).

Coverage of all runs together reached 99.1% of lines and 97.2% of branches
(signoff_full_9; 98.4% of branches in signoff_full_8). The gated RTL has fewer
branches, since the gated registers lost their enable conditions, and the
uncovered ones are as before: the else arms of the estimator and BIST blocks
behind their own clock gates, default arms of unused state codes, a full rate
FIFO when a frame record is written, a saturated fit factor, a BIST failure
(the bench cannot make a faulty memory), and a clear that meets a waiting
counter read.

Own checks
----------

Each check of the project's own is seen to fail on a bad input kept in the
test cases.

=================================  ===========================================
Check                              Bad input that it fails
=================================  ===========================================
simulator runs (``make sim``)      an unknown run name
floorplan and scan targets         a floorplan that breaks its targets
scan shift through eight chains    a netlist with one chain broken
no unknown output after reset      a netlist with one reset pin cut
TopMetal2 spacing                  two wide lines 3 um apart over 80 um
signal and clock wire on Metal1    a routed DEF with one signal wire on
to Metal5                          TopMetal1
targets (utilization, skew,        floorplans below (38.35%) and above
insertion, latency)                (59.64%) the 53 +- 0.5% band, a clock
                                   report and a latency over their limits
scan enable of every scan flop     a netlist with one SCE pin fed by a gate
model tests                        a prompt test changed from < to <=
own timer against sign-off         the worst func paths of a sign-off run that
(``make timer-compare``)           read the flow platform's older Liberty
hold endpoint report               a report that names an endpoint the
(``make hold-endpoints``)          database does not have
current density                    a strap narrowed below its current, a
(``make check-em``)                current file without its header, a missing
                                   rail
I/O bounce, linear estimate        all 18 outputs on one supply pair, a
(``make check-io-bounce``)         Liberty without the pad cell in use, RTL
                                   copies with an unknown drive, a missing
                                   output pad and an unparsed pad line
I/O bounce, transistor level       a deck that stops with "Timestep too
(``make check-io-bounce-spice``)   small", a deck with a missing measurement
bus at the receiver's levels       a setup slack that is negative at VIH, a
(``make check-bus-receiver``)      missing port, an unparsed slack line, a
                                   missing hold report, a push-out table
                                   without a row
lane inputs while the bus          a low level 0.04 V from the trip point, a
switches (``make                   waveform that ends early, a sweep that
check-lane-input-margin``)         never ends (the slow deck with the
                                   resistor's substrate floating)
power by unit and kind             a power table without an SRAM's row
(``make power-loads``)
enable duty and gating estimate    a window that ends before it starts, a
(``make gating-estimate``)         gate without a group size
port slack (``make io-slack``)     a mode without a lane port's hold path, an
                                   unknown mode, a missing SPEF
flow against sign-off              a flow report without the capture mode
(``make flow-vs-signoff``)
hold cells per stage               a hold cell missing from the power report
(``make hold-cells``)
probe of mutant 108                the mutated copy itself, on which it must
(``tests/probes/mutant108``)       fail while the sources pass
hand-off                           a sign-off report of another GDS, a
(``make handoff``)                 hot-spot log written for another database
=================================  ===========================================

The functional and BIST constraints drop the hold check to every scan flop's
SCD pin and bound its setup path by a maximum delay, because scan_en is held
at 0 in those modes and SCD then cannot reach Q. These are exceptions inside
one clock, and ``make check-scan-enable`` gives their proof on the final
netlist: it traces each scan flop's SCE pin back through buffers, inverters
and the scan_en input pad, and fails unless every one reaches the scan_en port
with an even number of inversions. An SCE pin tied low by a tie cell, as on
the 96 spare flops, holds SCD off in every mode and is counted apart; a
tie-high or any other driver fails. On the final netlist of routing_8 all
10,458 chain flops pass and the 96 spare flops are tied low (release run
release_3). Its bad input is a netlist whose second flop takes SCE from a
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

On the final layout of routing_5 the check passed with the figures below.
Of 70,189 signal and clock nets, 69,997 carry routing, and the rest need none
(port nets whose pin lies on the bond pad, and nets with one terminal). All
64 port pins lie on TopMetal2 on their bond pads, and the 387 pad cells and
96 bond pads were named apart.

==========  =============  ===========  ===================================
Layer       Wire segments  Length (um)  Vias to the layer above
==========  =============  ===========  ===================================
Metal1      121,803        114,197      249,019 (Via1)
Metal2      370,892        1,025,362    219,181 (Via2)
Metal3      188,979        1,438,489    56,654 (Via3)
Metal4      47,506         1,239,329    15,863 (Via4)
Metal5      14,544         731,608      0 (TopVia1)
TopMetal1   0              0            0 (TopVia2)
TopMetal2   0              0
==========  =============  ===========  ===================================

Known weaknesses
----------------

* A design that drops and counts pair records while its FIFO is not full
  would pass: only the drop count is checked against the missing records.
* A drop near a frame boundary may be flagged in either frame, and the frame
  still running when a run ends has no flag check.
* The bus-share check holds while rate records are dense, over the first 200
  rate records after each frame record of the wide-window case.
* Saturation is tested only in a frame of parity 0, and the virus run does not
  check record contents.
* The directed pair check compares record sets, not their order within one
  arrival, and does not model the window depth or the energy gate.
* The SRAM access rates of the virus window are checked only by the monitor
  in the four-state simulator on the RTL. The sign-off's bench and its
  netlist runs check the port figures alone.
* With lane 3 frozen for 100 us instead of 360 us in the spi run, all four
  lanes counted late drops and all four watchdogs fired after the lane resets.
  The cause was the 24-bit late check against a merge output that had stood
  still for more than 131 us. Run freeze now covers stalls on both sides of
  that range, and the RTL compares whole timestamps.
