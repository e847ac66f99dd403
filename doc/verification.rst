Stuttgart-MTNA verification
===========================

The top-level testbench ``mtna_tb`` drives ``mtna_top`` (instance ``dut``)
through its pins only. It was written from *Stuttgart-MTNA interface*,
*Stuttgart-MTNA specification* and the design review of the plan, and checks
every frame end to end against a reference model. Every run is self-checking and ends with ``BENCH PASS`` or
``BENCH FAIL``.

Bench
-----

The eight client ports are driven by sources and watched by sinks, and the two
MTN lanes are looped from transmit to receive with a skew of their own.

============================  ==========================================================
File                          Contents
============================  ==========================================================
``model/mtna_model_pkg.sv``   Reference model with CRC-32, the frame builder, client
                              words, 64b/66b blocks with the client index, lane words
                              and markers, the slot table check and the register map
``tb/mtna_tb.sv``             Clocks, resets, the design instance and the runs
``tb/mtna_client_source.sv``  Back-to-back frames for one port with a deficit idle
                              count, sizes and clients in turn, and fault requests
``tb/mtna_client_sink.sv``    Frame format on one ``port<p>_tx_`` interface, whole and
                              cut frames handed to the scoreboard
``tb/mtna_scoreboard.sv``     Expected frames per port and client, order, content,
                              allowed drops and the throughput window
``tb/mtna_lane_loop.sv``      Lane delay from ``mtn<l>_tx_data`` to ``mtn<l>_rx_data``,
                              and marker or terminate corruption on request
``tb/mtna_lane_monitor.sv``   Markers, calendar, slot ownership and port streams on
                              the transmitted lanes
``tb/mtna_apb_master.sv``     APB4 accesses with a time-out
``tb/mtna_clock_gen.sv``      Clock with an offset in ppm and a start phase
``tb/mtna_lane_model.sv``     Model lane transmitter, used only by the self-test
============================  ==========================================================

Every frame carries its port, client and sequence number in its source address,
and its payload is a function of them. The sink can therefore name any frame
it receives and rebuild the expected octets with the model. Clients 1 and up
are tagged with VLAN ID 0x100 plus the client, and client 0 is untagged.

The rx clock of each lane is ``tx_clk`` delayed by the lane skew, so both lanes
share the transmitter's frequency and the skew appears as delay and phase. The
loop hands lane word ``k`` of the transmitter to receive edge ``k``.

Checks
------

Client side, on every frame:

- The frame starts with the start word, carries no idle or other control
  octet before its terminate, and only idles stand between frames.
- Its identity names the sink's own port, so a frame never reaches another
  port.
- Its octets equal the model frame, and a cut frame equals its prefix.
- Within one client, sequence numbers rise. A skipped frame must have been
  allowed to drop, and a duplicate is an error.
- A frame with a bad check sequence, or one that matches no classifier entry,
  never arrives whole.
- A frame closed in error ends in one whole error word (eight error
  characters), and the next word is an idle or a start word.
- At the end every frame that had to arrive has arrived.

Lane side, from the first marker after a reset:

- Both lanes carry a well-formed marker (lane number, copy flag) in the same
  word, followed by exactly 20 x ``MARKER_ROUNDS`` words, so every slot
  carries ``MARKER_ROUNDS`` words per period.
- No block has an invalid sync header.
- A disabled slot carries an idle word.
- The blocks of each port, taken in calendar order (lane 0 before lane 1 at
  equal position), form packets. A packet starts with a start block, ends with
  a terminate or error block, and has no idle inside. Each frame that ends in a
  terminate has a good check sequence, belongs to the slot's owner, carries its
  own client index, and rises in sequence within its client.
- The table copy named by the markers changes only after an accepted switch
  request, and within two markers of it.

Registers are checked through APB for reset values, read-back, PSLVERR cases
and the counters named in each run. ``INGRESS_FREE`` and ``EGRESS_FREE`` are
polled after traffic stops until both read 1,024 and 512, and the run fails if
they have not done so within its bound. The bound is 3 us from the check, or
longer where a run leaves a slow backlog (12 us from the stop in ``errors``). The nomination loop (10 cycles from the
last-line grant) and the bank-cycle assertion of DR-11 can only be seen inside
the design and are left to assertions in the RTL.

Runs
----

Each entry below is one plusargs entry (``+test=NAME``). Runs that need several
markers first set ``MARKER_ROUNDS`` to 16 and pulse ``tx_rst_n``, which gives a
period of 321 words (0.82 us). That period costs 0.31% of the lane, so 9,600-octet
frames at line rate are only run with the reset value.

============  ===================================================================  ============
Run           What it checks                                                       Review item
============  ===================================================================  ============
workload      All ports at line rate, sizes from 64 to 9,600 octets in turn,       DR-2, DR-4
              three clients on ports 0 to 3. Prints the throughput figures.
deskew        60 ns of skew between the lanes, ``tx_clk`` at -80 ppm, clients at   DR-12
              -90 to +85 ppm. STATUS skew field, no block lost. Sizes of 64 to
              95 octets put the terminate in every octet of a four-block line.
sizes_small   64, 65 and 68 octets at line rate, one phase each. The 68-octet      DR-2, DR-3
              phase runs with TX_FILL_THRESHOLD at 255, and every sink must
              see the 12-octet average gap.
sizes_large   1,518 and 9,600 octets and a random mix, one phase each.             DR-1, DR-2
resets_ports  Each ``port<p>_rx_rst_n`` alone in mid-traffic for 200 ns, an ID     DR-6
              read in the first ``apb_clk`` cycle after it.
resets_core   Each lane reset, ``tx_rst_n``, ``apb_rst_n`` and ``core_rst_n``      DR-6, DR-7
              alone, then all thirteen together, each for 200 ns in mid-traffic
              with an access after it. PREADY low during ``apb_rst_n``, PSLVERR
              at once during ``core_rst_n``. A last ``tx_rst_n`` with no
              traffic leaves TX_FRAMES and TX_ERRORS as they were.
errors        Bad check sequence, classifier miss and red frames with their        DR-1, DR-8
              counters. A corrupted terminate, a corrupted marker and one lane
              reset in mid-traffic. Port 4 first has no slot, and INGRESS_FREE
              must read 902 (its credit of 128 - ``CLIENTS`` = 122 lines held).
              It then keeps one slot and takes 9,600-octet frames until
              RX_ABORTS counts. Free lines return to 1,024 and 512.
table         Ports 3 and 7 trade slots 15 and 35 in mid-traffic. Port 2 loses     DR-9
              slot 34 in mid-frame and its transmit buffer must underrun
              (TX_ERRORS counts, RX_ABORTS and CLOSED_PACKETS do not). Tables
              giving port 4 or port 7 a sixth slot are refused in TABLE_SWITCH. A
              write to TX_STANDBY while a switch is pending must end in
              PSLVERR and
              change nothing.
apb           Reset values, read-back, PSLVERR for strobes, read-only and          DR-7
              unmapped addresses. A write cut by ``apb_rst_n`` or ``core_rst_n``
              lands at most once.
review_gap    68-octet frames, clients at +100 ppm with an 8-octet average gap,    second review
              ``tx_clk`` at -100 ppm.
review_slots  Port 5 queues 36 frames of six clients with no slot, which must      second review
              then leave by least finish tag. Port 0 keeps four slots and takes
              1,518-octet frames at 75% load, then three ``tx_clk`` pulses, after
              which every port still carries its offered rate.
============  ===================================================================  ============

A frame whose path is disturbed by a reset, a lane fault or a credit shortage
may be lost or end in an error, and only then. Frames are marked so when the
disturbance starts, together with those sent until it has settled (2 us after
the release, or after the lanes are deskewed again).

The ``errors`` bound comes from port 4, which drains one line per 51.2 ns
through its single slot. When traffic stops its source may still send one
9,600-octet frame (1,202 words, 3.1 us), 122 lines then wait at the top
(6.3 us), and a stored frame of 64 lines leaves the transmit buffer (0.7 us).
The 10.1 us is rounded up to 12 us. On the current design the counts are full
4.3 us after the stop.

The source gap in ``review_gap`` is 8 octets rather than 12, which adds half a
client word per frame against the regenerated gap. Without the gap rule a
transmit buffer would then overflow its 64-line quota within a few microseconds,
where the 200 ppm offset alone needs about 3.3 ms, which is out of reach in a
short run.

The weighted order in ``review_slots`` is judged packet by packet. Port 5's
tags are still at their reset value, and its 36 frames of 64 octets (108 lines)
are all queued before its slots come back, except the first two, which are
nominated while the queue fills. Each packet on the lanes must belong to a
client whose finish tag is the least of the clients that still have packets
queued, and its three lines then add three times the client's WFQ_INCREMENT to
that tag. The interface gives no rule for equal tags, so either client may go
first. The increments (546, 545, 539, 542, 546 and 544) lie close together, so
that tags often differ by only a few units.

The gap check in ``sizes_small`` raises TX_FILL_THRESHOLD above anything the
transmit buffer can hold, so that no gap is shortened. A 68-octet frame has its
terminate in octet 4, so the deficit idle count gives exactly 12 octets after
every frame, and sources and ``tx_clk`` run at the same rate. A sink counts the
gap from the terminate character to the next start for gaps of up to 32
octets, and the average of each port must not exceed 13 octets.

The quiet ``tx_rst_n`` at the end of ``resets_core`` follows the run's last
reset, which cleared the counters and the frame toggles of the transmit
buffers together. When every TX_FRAMES count is even, port 0 first sends one
more frame, so that at least one toggle is set when the reset clears it.

The ``errors_closed`` run is the ``errors`` run with one more check, and it is
not one of the sign-off runs, because the design fails it (see *Open point in the
design* below). In the one-slot phase, every packet of port 4 that leaves
on the lanes with 64 lines or more must reach the client as a frame closed in
error.

The ``selftest`` run is not one of the sign-off runs. It checks the model
(CRC-32 check value, encode and decode of every tail length, block and line
counts, the table check), loops the sources straight into the sinks and a
model transmitter through the lane loops, and then injects five faults that the
checks must catch.

Figures
-------

The throughput figures are defined in *Stuttgart-MTNA specification*,
*Throughput figures*. Ingress is counted at the sources and egress at the
sinks, and each port's carried words are divided by the span of the whole
words of its own clock that the window holds. In ``workload`` the clients run
at +60 ppm and ``tx_clk`` at +50 ppm, so a design that carries every word
reports 200.01 Gb/s each way. The window opens after 4 us of traffic and lasts
12 us, and ``+window_ns`` sets another length for long runs.

=========================  ==============  =========  ======
Figure                     Run             Goal       Result
=========================  ==============  =========  ======
ingress_gbps               workload        >= 200     200.01
egress_gbps                workload        >= 200     199.99
lane_skew_ns               deskew          >= 60      60.0
deskew_blocks_lost         deskew          0          0
=========================  ==============  =========  ======

Transmit words
~~~~~~~~~~~~~~

At the end of ``workload`` the word monitor (``tb/mtna_word_monitor.sv``)
puts every word at each client transmit pin in the window into one class:
frame, gap (the first two idle words after a frame), stall (any further idle
word), error or other. The carried words, frame and gap, must equal the
sinks' count, or the run fails. The monitor also follows the backlog, the
carried words taken in at the receive pins less those given out at the
transmit pins, in intervals of 12 us. A rate shortfall shows as a minimum that
keeps rising.

The cause of a stall lies inside the design, which the bench does not reach.
``tb/probe/mtna_egress_probe.sv`` binds into the transmit buffers and the
egress reader and names it. It is not part of the bench, and is added to the
build for a diagnosis::

    verilator --binary --timing -Wno-fatal --top mtna_tb -f tb/bench.f \
        tb/probe/mtna_egress_probe.sv -Mdir build/probe -o sim
    build/probe/sim +test=workload +period_ns=0.833 +window_ns=120000

The probe judges each word at the transmit buffer. A missing line of the next
frame is held (the reader has it and has not read it), in flight (read, but
not yet seen by the FIFO's read side) or upstream (not yet handed over by
reassembly). After an idle spell the transmit buffer waits for its restart
lead of four lines or eight words. For each stall the probe prints when the
frame's first lines were handed over, when the second was read, and the
cycles that the reader spent on it by cause.

We ran ``workload`` with windows of 12, 48 and 120 us on the RTL of the
freeze, and took the egress figure by both definitions (ingress gave 200.01
in each):

==============================  ============  ==============  ===========
Run                             Stall words   Fixed length    Whole words
==============================  ============  ==============  ===========
workload                        3             199.96          199.99
workload ``+window_ns=48000``   22            199.98          199.98
workload ``+window_ns=120000``  37            199.99          199.99
==============================  ============  ==============  ===========

The 12 us window held 4,687 words at every sink. With a fixed length the
figure could therefore not exceed 199.98 Gb/s even with no stall, and the
window's phase took 0.031 of the 0.047 Gb/s that the design fell short of
200.01. That part was a fault of the definition, which the specification now
corrects. The rest is real. In the 12 us window port 6 has one stall of 5
words, of which the sink counts 2 as the gap of a frame that had left none, and
every other word is frame or gap:

=======  =====  =====  ===  =====  =======
Port     Words  Frame  Gap  Stall  Carried
=======  =====  =====  ===  =====  =======
0 to 3   4,687  4,661  26   0      4,687
4, 5, 7  4,687  4,662  25   0      4,687
6        4,687  4,657  27   3      4,684
=======  =====  =====  ===  =====  =======

Over 120 us the monitor counts six stall spells on five ports, 37 words or
99 ppm of the words, spread over the run. Ports 0 to 2 have none, and their
backlog keeps the same band in all ten intervals (port 0 from -56 to 1,166
words). After a spell the port's least backlog stays 4 to 7 words higher to
the end of the run. The shortfall is therefore sustained. It lies
below the 200 ppm that the transmit gap rule absorbs once a buffer is above
its fill threshold, so we do not expect it to end in loss, but no run was long
enough to show that.

The probe shows the same course in all six spells. The next frame's first
lines are handed over 9 to 19 ns before the transmit buffer needs its second
line. Of the 47 idle words beyond the gap that the probe counts at the
buffers, 8 found a line of that frame read but still on its way to the FIFO's
read side, 1 found it not yet read, and 38 were the restart lead, which turns
one late word into 4 to 8 idle words.

Bank conflicts held the second line for 7 cycles in the spell of port 6 at
11,958 ns, the one in the 12 us window, where another port also went first
twice. They held it for 3 cycles in two spells and for 1 or none in the other
three, whose handover came only 9 to 13 ns before the need. A reader free of
bank conflicts could therefore have saved at most three of the six spells. We
made no change to the reader. The spells come mainly from the timing of the
handover, since reassembly gathers two lines of a packet before it hands the
packet over, and from the transmit buffer's restart lead, and both lie
outside the egress units.

Every run stays within a few tens of microseconds of simulated time, so that
all eleven take about 33 s together in Verilator. On a loaded machine, taking
the least of three runs of each, the final bench needs 32.7 s of CPU time
against 31.5 s for the bench before the checks of the last mutant round (CI
measured 29.8 s for the latter). With the word monitor and the whole-word
figures the eleven runs need 31.8 s of CPU time against 30.8 s without them,
again the least of three runs of each. The sign-off command's bench check
then reported 40 s for the runs, at the limit of its note, on a machine
shared with other runs.

Coverage and mutants
--------------------

All eleven runs together give the coverage below, with no exclusion
(``signoff run CONFIG --only coverage`` on the final bench). The partition
figures count the eight copies of ``mtna_port`` as one.

=========  ======================  ======================
Level      Lines                   Branches
=========  ======================  ======================
mtna_top   98.2% (2,577 of 2,623)  95.7% (948 of 991)
mtna_port  97.7% (1,205 of 1,233)  93.1% (432 of 464)
=========  ======================  ======================

The mutant check first could not run: on the RTL as Yosys writes it out, an
indexed slice write in the receive packer became a select at a negative
offset that Verilator reads as zero, so the workload run failed with no
mutant on. The packer now writes each block by fixed slices. The draws then
gave 19 of 30 and 9 of 20 at the top and 15 of 30 and 10 of 20 in the
partition. Each survivor got a check where one could be written from the
specification: register read-back, policer red drops against the model,
counters read after more than 256 frames, the weighted order of three
clients, every frame tail length from 64 to 71 octets and the standby table
copy. At the RTL freeze the draws gave 24 of 30 and 16 of 20 at the top and
21 of 30 and 14 of 20 in the partition.

We then wrote a check from the interface for each survivor that an input can
reach, and tried each on a copy of the RTL with the mutant applied by hand
before running the sign-off command:

====================================  ============  =============================
Check                                 Run           Mutants caught
====================================  ============  =============================
Terminate in every octet of a line    deskew        terminate source of the
                                                    decoder (block 3, octet 0)
Weighted order of six clients         review_slots  clamp compare, tag write-back,
                                                    pair select, active compare
12-octet gap with no shortening       sizes_small   deficit carry
Quiet ``tx_rst_n``                    resets_core   frame-count synchronizer
Runts of 22 octets                    sizes_large   single-line packet count
Port 7 refused a sixth slot           table         none (see below)
====================================  ============  =============================

The sign-off command's mutant check on the final bench
(``signoff run signoff/mtna_port.toml --only mutants -j 4``, and the same for
``signoff/mtna_top.toml``) gave:

=========  =====================  ======================
Level      All (bar 85%)          Control (bar 70%)
=========  =====================  ======================
mtna_top   24 of 30 (80%)         16 of 20 (80%)
mtna_port  28 of 30 (93%)         15 of 20 (75%)
=========  =====================  ======================

The partition now meets both bars. Its survivors are these:

- The end-of-frame map written at an odd index (``mtna_tx_buffer``, line 133)
  matters only while the transmit buffer holds a single line of a packet, so
  only for a packet of one line (a runt), which may then wait for the next
  packet. No check times that. Open.
- ``!wr_rst_n`` lost in ``wr_clearing`` of the transmit FIFO differs only in
  the first cycle of a core reset, before the reset synchronizer of the read
  side's state has cleared. Every register that it feeds is cleared or
  overwritten in the next cycle, so no output can differ.
- The two look-through terms of ``has_packet`` in ``mtna_wfq`` (lines 224 and
  227) are wrong for one cycle after an add or a removal of the nominated
  client. Its eligibility is next read at its following nomination, at least
  seven cycles later, so no output can differ.
- ``credit > 2`` lost in ``credit_spare`` of the packer is wrong only in the
  cycle after a line push. It is read at every fourth block of a frame and at
  the terminate of a frame that has not started, and blocks come at most one a
  cycle, so neither falls in that cycle.
- Nibble 6 of RX_CLASS_MISSES needs 2^24 events.
- The policer's period counter with bit 5 of its adder input inverted still
  passes through zero at the same cycles, the only value that is read, so it is
  equivalent.

The top does not meet its bar. The table check's mutant at its last port turns
the constant that stops the sequence into a one, so the check keeps running
round the ports after its verdict. It only repeats that verdict: a standby
write or a switch request restarts it, and the copy that a switch leaves in
standby passed its own check when it went live (or is the reset table). The
new port 7 case in ``table`` caught the mutant as we had first read it (the
compare against the last port), not the one drawn. The other survivors:

- Pad blocks past a line's count in the error line of port 4's packer are
  never sent on a lane.
- Nibble 5 of port 3's RX_FCS_ERRORS needs 2^20 events.
- The receive buffer of port 2 overflows only when its client sends faster
  than the core reads, which no 25G client does, and the mutant then writes
  the rest of the cut frame after the cut marker, where the core ignores it.
- The bank choice of the ingress buffer (bank 3 taken on a choice of bank 2)
  and the free-map search of bank 1 need a fragmented, nearly full buffer. A
  phase in which every port filled its credit (INGRESS_FREE at 48) and then
  drained caught neither on a copy of the RTL, so it was not kept.

Open point in the design
------------------------

In the ``errors`` run's one-slot phase port 4 keeps one enabled slot, in the
receive copy as well, and takes 9,600-octet frames. Its ingress credit runs out
within each frame, so each packet leaves on the lanes cut by an error block.
The stimulus does reach the case of the interface (*Egress lines*): on a port
with fewer than five slots "a longer one is closed in error at its 64th line",
and "error is set on the last line of a packet that the top closed in error".
In the run, port 4's first such packet (client 0, sequence 85) carried 2,288
octets, 72 lines, and ended on the lanes at 36,336 ns (core cycle 43,621).
Nothing of it reaches port 4's client, neither whole nor closed in error, and
neither do the next two (1,808 and 1,872 octets, 57 and 59 lines), which the
error block closes before the quota.

The design drops these packets. On such a port the reassembly context starts
a packet only at its end, and a packet that is closed before it has started is
handed over with its skip bit set, so the egress reader frees its lines
without sending them (``skip_now`` in ``mtna_reassembly_context``). The
``errors_closed`` run holds the check and fails on the current RTL:

.. code-block:: text

    ERROR at 37681.1 ns: port 4 client 0 seq 85: 2288 octets left on the lanes at
      36336.1 ns (core cycle 43621), but no frame closed in error reached the client

Either the RTL must send a closed packet of a slow port in error, or the
interface must say that such a packet is dropped. Until then the run stays out
of the sign-off list.

Open points in the interface
----------------------------

Where the interface leaves a choice, the bench accepts either outcome:

- Of two clients with equal finish tags, either may be nominated first.
- A frame shorter than 64 octets may arrive whole, closed in error or not at
  all, since a packet that fits in one lane word is closed at the top.
- The skew field of STATUS may be positive or negative for lane 1 later than
  lane 0, and may round either way (23 or 24 words for 60 ns).
- A new ``MARKER_ROUNDS`` value may take effect at once or at the next marker,
  so the lanes go unchecked until the following ``tx_rst_n`` restart.
- After a ``tx_rst_n`` or ``core_rst_n`` restart a port stream may resume in
  the middle of a packet whose head was lost, and each port is judged again
  from its next start block.
- The first marker after a core reset may name either table copy.
- A corrupted marker may or may not cause a realignment.
- The first access after ``core_rst_n`` may still meet the start-up and end in
  PSLVERR, or return the ID.

The policer check assumes that a bucket is limited to its size at each refill,
so a smaller CBS takes effect at the next refill. Red frames must then form
the tail of the policed client's frames, and RX_RED_DROPS must count exactly
the frames that did not arrive.

Running
-------

From the repository root, with Verilator::

    verilator --binary --timing -Wno-fatal --top mtna_tb -f tb/bench.f -Mdir build/bench/obj -o sim
    build/bench/obj/sim +test=workload +period_ns=0.833

``tb/bench.f`` lists the package, the RTL folders, the macro models, the kit
cell models that the reset synchronizer instantiates, the model and the bench.
The same list runs in the four-state simulator. ``make four_state`` runs the
four-state reset benches of ``tests/four_state/`` at both levels.
