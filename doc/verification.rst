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
frames at line rate are only run with the reset value. The sign-off command
takes twelve runs at most, so the ``errors`` run, which is ``errors_closed``
without its last check, is not in the list, and ``quota_switch`` is run there
as the last part of ``closes``.

=============  ===================================================================  ============
Run            What it checks                                                       Review item
=============  ===================================================================  ============
workload       All ports at line rate, sizes from 64 to 9,600 octets in turn,       DR-2, DR-4
               three clients on ports 0 to 3. Prints the throughput figures.
deskew         60 ns of skew between the lanes, ``tx_clk`` at -80 ppm, clients at   DR-12
               -90 to +85 ppm. STATUS skew field, no block lost. Sizes of 64 to
               95 octets put the terminate in every octet of a four-block line.
sizes_small    64, 65 and 68 octets at line rate, one phase each. The 68-octet      DR-2, DR-3
               phase runs with TX_FILL_THRESHOLD at 255, and every sink must
               see the 12-octet average gap.
sizes_large    1,518 and 9,600 octets and a random mix, one phase each.             DR-1, DR-2
resets         Each ``port<p>_rx_rst_n`` alone in mid-traffic for exactly 200 ns,   DR-6, DR-7
               an ID read in the first ``apb_clk`` cycle after it. Then, after a
               power-on reset, each lane reset, ``tx_rst_n``, ``apb_rst_n`` and
               ``core_rst_n`` alone, then all thirteen together, each for
               exactly 200 ns in mid-traffic with an access after it. PREADY
               low during ``apb_rst_n``, PSLVERR at once during ``core_rst_n``.
               A last ``tx_rst_n`` with no traffic leaves TX_FRAMES and
               TX_ERRORS as they were.
resets_sweep   From a random start, all thirteen resets together for 200 ns, then   DR-6, DR-7
               ``apb_rst_n`` and ``core_rst_n`` swept over the cycles of an APB
               write, a start word in the first cycle after each port reset,
               ``mtn<l>_rx_rst_n`` swept over a deskew write pointer crossing and
               ``tx_rst_n`` over a transmit buffer's pointer crossings (see
               *Reset tests*).
errors_closed  Bad check sequence, classifier miss and red frames with their        DR-1, DR-8,
               counters. A corrupted terminate, a corrupted marker and one lane     SR-3, CR-1
               reset in mid-traffic. Port 2's client sends eight frames four
               times too fast, so that its receive buffer overflows. Port 4 first
               has no slot, and INGRESS_FREE must read 902 (its credit of 128 -
               ``CLIENTS`` = 122 lines held). It then keeps one slot and takes
               9,600-octet frames until RX_ABORTS counts, and every packet of
               port 4 that leaves on the
               lanes with 64 lines or more must reach the client as a frame
               closed in error. Free lines return to 1,024 and 512.
table          Ports 3 and 7 trade slots 15 and 35 in mid-traffic. Port 2 loses     DR-9
               slot 34 in mid-frame and its transmit buffer must underrun
               (TX_ERRORS counts, RX_ABORTS and CLOSED_PACKETS do not). The
               ingress buffer is filled while ``tx_rst_n`` is held and kept full
               for 6 us after it. Tables giving port 4 or port 7 a sixth slot are
               refused in TABLE_SWITCH. A write to TX_STANDBY while a switch is
               pending must end in PSLVERR and change nothing.
apb            Reset values, read-back, PSLVERR for strobes, read-only and          DR-7
               unmapped addresses. A write cut by ``apb_rst_n`` or ``core_rst_n``
               lands at most once. PBS is read back on every port.
review         68-octet frames, clients at +100 ppm with an 8-octet average gap,    second review
               ``tx_clk`` at -100 ppm. Then, after a power-on reset with every
               clock retuned to its nominal rate, ports 0 and 5 each queue 36
               frames of six clients with no slot, which must then leave by
               least finish tag. Port 0 keeps four slots and takes 1,518-octet
               frames of its six clients at 75% load, then three ``tx_clk``
               pulses, after which every port still carries its offered rate.
closes         A client frame that ends in a data word, followed by the next start  CR-20,
               word and by an idle word, is cut with RX_FCS_ERRORS +1 and           CR-23,
               RX_ABORTS +0. A start word with an error character in any of octets  CR-28,
               1 to 7 never reaches the far client whole and counts in              CR-34
               RX_FCS_ERRORS. The model transmitter then drives the receive lanes.
               Frames of 60 to 63 lines on one-slot ports arrive whole, and one of
               64 lines is closed at its 64th line. Frames of 61 to 63 lines, each
               followed at once by a 944-octet frame whose start shares the
               terminate's lane word or opens the next slot word, arrive whole
               with the frame after them, and CLOSED_PACKETS does not change. On
               one to four slots a start
               and 0 to 7 data blocks closed by an idle or an error block, at each
               start position in a slot word, are sent ending in an error word. On
               five slots, with the port idle and still sending, 8 to 12 blocks
               closed by an error block are sent and 4 to 7 are freed. Frames of
               64 to 66 lines closed at the quota, at each block of a lane word,
               raise DROPPED_BLOCKS by exactly the blocks after the close. Last,
               the cases of ``quota_switch`` below (34 of them).
line_rate      Every port at line rate with the reset tables and ``MARKER_ROUNDS``  DR-2, DR-4,
               819. First seven ports open 64-octet packets together and port       CR-24,
               0 runs 104-octet frames two words later, at four calendar            CR-25
               positions, and then port 7 runs 88-octet frames three words
               behind the other seven for 40 us. Then 64-octet frames with
               clients at +50 ppm for 5 us, 88-octet frames for 30 us, and
               lengths of 64 to 160 octets in 33 steps of 1.2 us, three lengths
               32 octets apart at a time. Port 7's phase and the length steps
               keep at most 64 ingress lines in use. Every frame must arrive,
               with no idle block inside a lane packet, and RX_ABORTS must stay
               at 0. Bits 0 to 4 of ``+line_rate_checks`` pick the phases.
quota_switch   The model transmitter drives the receive lanes. Port 0 owns only     CR-28,
               slot 39 or slot 19, and a table switch at the next marker moves it   CR-34
               to slot 0 or slot 20. A stored frame ends in the port's last word
               before that marker, and the next frame starts in the terminate's
               word or opens the first word after the switch. A short frame closes
               each case. Frames of 63 lines are run from both old slots to both
               new slots at every start block (16 cases), and frames of 61 and 62
               lines from slot 39 with the start opening the next word or in block
               1 (8 cases). The lane words must be those aimed at, every frame
               must arrive whole, and CLOSED_PACKETS and DROPPED_BLOCKS must not
               change.
               Ten more cases follow at 232 rounds a period, with the same checks:
               ports 6, 0 and 4 in turn switch from slot 19 to slot 0 while the
               seven other ports, on four slots each, end 63-line stored frames in
               the same round, so the egress buffer is nearly full (63 lines at
               every start block on port 6 and from blocks 0 and 1 on ports 0 and
               4, 61 and 62 lines from block 1 on port 6).
               The sign-off runs take these cases in ``closes``.
=============  ===================================================================  ============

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

The sign-off ``workload`` run opens with the specification's throughput
measurement from power-up: clients at +50 ppm, ``tx_clk`` nominal, lane 1
51.3 ns behind lane 0, the length steps of ``line_rate`` and a 12 us window,
with the egress figure read to three decimals against 200 Gb/s. It then runs
the fixed list with clients at +60 ppm and ``tx_clk`` at +50 ppm as before.
``egress_gap`` repeats the first measurement alone, with ``+workload_mix`` for
the lengths (0 the fixed list, 1 64 to 1,518 octets with 2% up to 9,600, 2 64
to 160, 3 the length steps), ``+seed``, ``+client_ppm``, ``+tx_ppm``,
``+skew_ns`` (lane 1 delay, lane 0 at 1.3 ns) and ``+window_ns``, and prints
the egress figure over the first 12 us and over the whole window. In both runs
``tb/mtna_gap_monitor.sv`` fails the run when two frames whose start block
followed the terminate directly in the port's lane stream leave the client
transmit more than two idle words apart. ``tb/egress_gap_campaign.sh`` runs 68
of them (mix 1 and mix 2 over 24 seeds each at 12 us, mix 2 over 12 seeds at
100 us, the length steps over 8 seeds at 40 us). On the RTL of commit
``d4e77eb`` they show 12 lapses of 6 to 9 idle words and 7 runs below 200 Gb/s
(worst 199.963), and the sign-off ``workload`` run fails at 199.963. On the
current RTL they show none, and ``workload`` reads 200.000.

The source gap in ``review`` is 8 octets rather than 12, which adds half a
client word per frame against the regenerated gap. Without the gap rule a
transmit buffer would then overflow its 64-line quota within a few microseconds,
where the 200 ppm offset alone needs about 3.3 ms, which is out of reach in a
short run.

The weighted order in ``review`` is judged packet by packet, on port 0,
whose ingress bus stop sees no line from the west, and on port 5, whose stop
passes the lines of five ports. Their tags are still at their reset value,
and each port's 36 frames of 64 octets (108 lines) are all queued before its
slots come back, except the first two, which are nominated while the queue
fills. Each packet on the lanes must belong to a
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

The quiet ``tx_rst_n`` at the end of ``resets`` follows the run's last
reset, which cleared the counters and the frame toggles of the transmit
buffers together. When every TX_FRAMES count is even, port 0 first sends one
more frame, so that at least one toggle is set when the reset clears it.

Reset tests
~~~~~~~~~~~

Every reset pulse of the bench lasts exactly 200 ns, the minimum length that
*Stuttgart-MTNA interface* (*Resets*) gives. The exceptions are the power-on
resets of the other runs (400 ns, longer in ``apb``) and the two cut writes of
``apb``, which last 200 to 210 ns. A pulse of ``pulse_reset`` starts and ends in the first half of
an ``apb_clk`` cycle, so an access posted at the release has its setup phase
sampled on the first rising edge after it.

``resets_sweep`` runs with ``+verilator+rand+reset+2 +random_memories`` and
starts from a random state:

- Every variable of the RTL and the bench without a declared initial value
  starts random, with the seed that the sign-off command passes. This takes in
  every flop of the design, the reset synchronizers and the read registers of
  the macro models.
- Every word of every macro model gets its own value from ``$urandom``.
- A register array of the RTL (FIFO storage, slot tables, the egress free map)
  starts with one random word repeated in each entry, because the simulator
  draws one value for each variable.
- The reset pins, clocks and inputs of the design are not random. The bench
  sets them at time zero.

All thirteen resets are low from time zero and are released together 200 ns
after the last clock starts (port 6, at 2.15 ns). An ID read follows in the
first ``apb_clk`` cycle, and the reset values of the top registers and of
every port's counters, fill threshold and first classifier entry are read
back. The run then sweeps each reset across the cycles of one transfer between
clocks, with these points:

=======================  ===============================  ======  ==============================================
Crossing                 Reset                            Points  Placement of the assertion
=======================  ===============================  ======  ==============================================
APB request and          ``apb_rst_n``, then              8 each  in each ``apb_clk`` cycle of a write, from the
acknowledge              ``core_rst_n``                           cycle that samples its setup phase to three
                                                                  cycles after PREADY, one core cycle later in
                                                                  the cycle at each point
Deskew write pointer     ``mtn0_rx_rst_n`` and            5       0 to 4 core cycles after a lane clock edge,
                         ``mtn1_rx_rst_n`` in turn                lanes in turn
Transmit buffer          ``tx_rst_n``, then               6 each  0 to 5 core cycles after a ``tx_clk`` edge
pointers                 ``core_rst_n``
=======================  ===============================  ======  ==============================================

The number of APB points is the measured length of an undisturbed write plus
four, and the run prints it. The lane clocks are ``tx_clk`` delayed by 1.3 and
4.9 ns, so the ``core_rst_n`` points of the last sweep also fall across one
lane cycle of the deskew write pointer, on its reading side.

Traffic restarts between points. A cut write is followed by a new one, and
after each lane, transmit or core point the lanes are deskewed again and the
frames settle for 1 us. Each point checks what the interface gives for its
reset:

- ``apb_rst_n``: the cut write completes without PSLVERR once the slave is
  out of reset, reads back, and a later write to the same register sticks.
- ``core_rst_n``: the cut write completes, with or without PSLVERR, and the
  register holds its reset value after init done and 200 ns later.
- Lane resets: the release falls in the lane cycle before a marker, so the
  first lane word after it is that marker. The lanes must deskew again,
  REALIGNMENTS must count, and frames may be lost only while the lane is
  disturbed.
- ``tx_rst_n``: an ID read in the first ``apb_clk`` cycle after it, the lanes
  deskew again, and frames may be lost or cut only while disturbed.
- ``core_rst_n`` in traffic: the same, with PSLVERR allowed for the first
  access, and ``MARKER_ROUNDS`` back at its reset value after init done.
- An access in the first cycle after an APB or core point, unless the cut
  write itself is still waiting for the slave.

Between the APB and lane sweeps each port is reset once with its source idle.
The source is enabled so that a start word is captured on the first rising
edge of ``port<p>_rx_clk`` after the release. That frame may be dropped,
because the port's logic leaves reset on the third edge, and every later frame
must arrive. At the end every frame that had to arrive has arrived and the
free lines return to 1,024 and 512.

We tried the run's checks on copies of the bench and the RTL before adding it.
Prints from a copy showed distinct random words in the macro models and random
APB slave state before the first clock edge with the two plusargs, and zeros
without them. Moving the bench's timing by one cycle failed the start word,
marker and read-back checks. Each of these changes, made by hand on a copy of
the RTL, failed the run:

- A core reset no longer ends an access that waits for its acknowledge: the
  write cut at the first ``core_rst_n`` point never completes.
- A lane reset no longer empties the core side of the deskew buffer: frames
  arrive altered during the lane sweep.
- The read side's reset no longer empties the write side of the asynchronous
  FIFO: frames arrive duplicated and altered from the first ``tx_rst_n``
  points on.

The list of reset tests and the runs that cover it:

====================================  =============================  ==========================================
Test                                  Covered by                     Not covered
====================================  =============================  ==========================================
Each reset alone at 200 ns            ``resets`` (each port, lanes,  ``review`` makes no access after its
                                      ``tx_rst_n``, ``apb_rst_n``,   ``tx_rst_n`` pulses
                                      ``core_rst_n``),
                                      ``resets_sweep``
All thirteen together at 200 ns       ``resets`` (in                 none
                                      mid-traffic),
                                      ``resets_sweep`` (from a
                                      random start)
Random start state                    ``resets_sweep``               every other run starts from zeros; register
                                                                     arrays of the RTL repeat one word
Each cycle of the APB handshake       ``resets_sweep``               ``apb`` cuts one write at one point for each
                                                                     reset; the core-side cycles of the
                                                                     handshake are only reached at one core
                                                                     phase each
Each cycle of a deskew pointer        ``resets_sweep``               ``core_rst_n`` (the reading side) is swept
crossing                                                             against ``tx_clk``, not against the lane
                                                                     clock itself
Each cycle of a transmit buffer       ``resets_sweep``               none
pointer crossing
Outcome of each reset alone           ``resets``,                    ``resets`` asserts each at one random
                                      ``resets_sweep``               time
APB access in the first cycle         ``resets``,                    none
after a reset                         ``resets_sweep``
Client word in the first cycle        ``resets_sweep``               ``resets`` leaves the sources running,
after a port reset                                                   with words at random positions
Lane word in the first cycle after    ``resets_sweep``               ``resets`` and ``errors`` do not time
a lane reset                                                         the release against the lane words
====================================  =============================  ==========================================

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
egress_gbps                workload        >= 200     200.01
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

We then tried four restart rules on a copy of the transmit buffer, and
measured for each the least time by which a frame's later lines were in before
they were needed, over all twelve runs:

=======================================  ===============  ===============  ===========
Rule after an idle spell                 Stall words      Egress (Gb/s)    Least lead
                                         12 / 120 us      12 / 120 us
=======================================  ===============  ===============  ===========
Four lines or eight words (as built)     3 / 37           199.99 / 199.99  7.7 ns
Three lines or four words                4 / 19           199.99 / 200.00  5.1 ns
Two lines, no lead                       0 / 1            200.01 / 200.01  0.0 ns
Stream kept for four idle words          0 / 1            200.01 / 200.01  7.7 ns
=======================================  ===============  ===============  ===========

The last rule passed every run and reached the goal, but the design review of
the change found a frame that it cuts with an error word where the rule as
built sends it whole (CR-14 in the design review), so it was not taken. A frame
that is late after its gap belongs to a stream that has slipped, and starting
it on two lines leaves about 10 ns of lead against the reader's 17 ns. The
same review found that the rule as built has a narrower form of the hole, for
a slipped stream's frame that is on time (CR-15). Neither case arises in the
bench's runs, which is why they pass.

On the current RTL ``workload`` gives 200.01 Gb/s both ways (the figures
above), since no stall falls in its 12 us window. The shortfall is still
there. With ``+window_ns=60000`` the egress figure is 200.00, with one stall
spell of 6 words on port 0, and the RTL of commits ``c15bf68`` and
``39705e4`` show one spell of 8 and 6 words in the same 60 us. On ``39705e4``
that spell fell at 16,083 ns, inside the 12 us window, and the figure read
199.98.

Every run stays within a few tens of microseconds of simulated time, so that
all twelve take about 36 s together in Verilator, close to the 40 s that the
sign-off command allows. ``errors_closed`` took 4.8 s and ``resets_sweep``
4.8 s. The overflow, full-buffer and PBS checks of the last mutant round add
about 2 s (0.4 s in ``errors_closed``, 1.1 s in ``table`` and 0.5 s in ``apb``),
and the word monitor with the whole-word figures about 1 s (31.8 s against
30.8 s of CPU time for the eleven runs before ``errors_closed`` and
``resets_sweep`` joined, the least of three runs of each).

Coverage and mutants
--------------------

The coverage below has no exclusion, from the sign-off runs of
``make signoff`` on the release bench (runs ``top_release`` and
``partition_release``). The partition figures count the eight copies of
``mtna_port`` as one. In that run the top's mutant draws gave 27 of 30 and 16
of 20, and the partition's 28 of 30 and 15 of 20; every bar is met.

=========  ======================  ======================
Level      Lines                   Branches
=========  ======================  ======================
mtna_top   99.2% (2,602 of 2,624)  98.3% (974 of 991)
mtna_port  98.2% (1,211 of 1,233)  93.8% (435 of 464)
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
Weighted order of six clients         review        clamp compare, tag write-back,
                                                    pair select, active compare
12-octet gap with no shortening       sizes_small   deficit carry
Quiet ``tx_rst_n``                    resets        frame-count synchronizer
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

The partition's sign-off run of layout ``partition_s17a``, with this round's
RTL and the runs ``closes`` and ``review``, caught 28 of 30 (93%) and 14 of
20 (70%). Its survivors are those above and one more, ``!wr_full``
inverted as the condition of the end-of-frame map's write in the transmit
buffer (``mtna_tx_buffer``, line 132), which no check has reached yet. Open.
The top's check in a clean-checkout CI run of the same RTL and bench caught
27 of 30 (90%) and 16 of 20 (80%), and its survivors are among those listed
below: the pad blocks of the error line, the table check's last port, a
counter nibble, ``eop_ahead``, ``frames_next``, ``tail1_data`` and the reset
of ``port_lines``.

The top does not meet its bar. A later run of its mutant check caught 24 of 30
and 15 of 20, and we wrote the checks below for its survivors.

- Port 2's receive buffer with ``is_start`` inverted as the condition of
  ``dropping <= lost``. After an overflow the writer then stores the rest of
  the cut frame, and each further lost word puts in another cut marker. The
  packer counts an abort for every marker that finds no frame open, so
  RX_ABORTS counts many times per frame, and the stored rest keeps the buffer
  full for the next frame. The ``errors`` run now overflows port 2 (see
  *Receive buffer overflow* below).
- The bank choice of the ingress buffer, in which bank 3 takes its candidate
  on a choice of bank 2 instead of bank 3. Bank 3 then loses one line at the
  first choice of bank 2 and hands each later line out a turn before it takes
  it. While every bank has a candidate nothing else differs, but once a bank
  runs dry, bank 3 hands a line out twice or pops an empty candidate queue.
- The free-map search of bank 1, with bit 0 of the nibble ignored where
  ``index[1]`` is formed in one of its 17 searches (16 groups and the group
  level). When the lowest free line of the map opens its nibble and the other
  three lines of that nibble are taken, the search returns a line in use. With
  a mostly empty buffer the lowest free line is seldom alone in its nibble,
  and the higher groups are never searched. The ``table`` run now fills the
  ingress buffer (see *Full ingress buffer* below), which reaches both this
  mutant and the bank choice.
- The table check with ``running`` kept set at the last port (the constant
  that stops the sequence turned into a one). The check then goes round the
  ports again after its verdict, and it can only repeat that verdict, because
  a standby write or a switch request restarts it, and the copy that a switch
  leaves in standby passed its own check when it went live (or is the reset
  table). We count it as equivalent. The port 7 case in ``table`` catches the
  compare against the last port, which we first took for this mutant.
- Pad blocks past a line's count in the error line of port 4's packer. Pad
  blocks are stored in the ingress buffer and dropped by the repacker, so they
  never reach a lane. Equivalent at the pins.
- Nibble 5 of port 3's RX_FCS_ERRORS changes only after 2^20 events. At two
  client words or more a frame and one word a core cycle, that is at least
  1.7 ms of traffic, about 200 s of simulation. Not covered.

The control survivors were these:

- ``eop_ahead`` of the transmit buffer (line 148). The notes name neither the
  port nor the term of the search, and we found no check for it. Not covered.
- The lost reset of ``frames_next`` in the port configuration. ``frame_sent``
  stays low for the first two cycles after a core reset, and ``frames_next``
  is formed again from the cleared count in the first, so no output can
  differ.
- A PBS write of the policer. The ``apb`` run read the policer back only on
  ports 0 and 7, and it now writes PBS of every client of ports 1 to 6 and
  reads it back.
- ``tail1_data`` of the frame check loaded without ``advance``. It differs
  only when the receive pipeline stalls with a terminate in the check, and a
  port stalls only while the ingress bus ahead of it is busy. The notes do not
  name the port. Not covered.
- The lost reset of ``port_lines`` in reassembly. A core reset while a port
  holds egress lines would leave its count high and cut its later frames at
  the quota. No run resets the core while a port holds that many lines. Not
  covered.

The partition's sign-off run of ``partition_s21a``, on the RTL and bench of
commit ``ec7ae1f``, covered 97.99% of lines (1,217 of 1,242) and 93.58% of
branches (437 of 467), and caught 28 of 30 (93%) and 14 of 20 (70%) mutants.
Its survivors are those listed above: the end-of-frame map's write index
and its ``!wr_full`` condition in ``mtna_tx_buffer``, ``!wr_rst_n`` in
``wr_clearing``, the two look-through terms of ``has_packet``, ``credit > 2``
of ``credit_spare``, nibble 6 of a receive counter and bit 5 of the
policer's period counter.

On the same RTL and bench, CI's run of the top's checks covered 98.66% of
lines (2,789 of 2,827) and 97.50% of branches (1,055 of 1,082), and caught 25
of 30 (83%, below the bar of 85%) and 16 of 20 (80%) mutants. The survivors
of the whole draw are the error loop bound of port 4's receive packer, the
table check's last-port constant (equivalent, see above), the repacker's
``last_eop`` select with ``used == 1`` held true, port 0's ``own_sent``
inverted in its ingress bus stop, and a carry constant of a receive counter.
By reading, the repacker mutant changes only the held count by which the
scheduler ranks the port.

The ``review`` run now queues ports 0 and 5 together in its weighted-order
phase, which catches the ``own_sent`` mutant. The top's whole sign-off run of
``top_s21c``, on the RTL of commit ``ec7ae1f`` with the bench of commit
``12bde6e``, then caught 26 of 30 (87%) and 16 of 20 (80%), so both bars are
met and the pending row was removed. Its survivors of the whole draw are the
pad blocks of port 4's error line and the table check's last-port constant
(both equivalent, see above), the repacker's ``last_eop`` select, and nibble 5
of port 3's RX_FCS_ERRORS (bits 23 to 20, 2^20 events). Its control
survivors are four of those listed above: ``eop_ahead`` of the transmit
buffer, the reset of ``frames_next``, ``tail1_data`` loaded without
``advance``, and the reset of ``port_lines``. The whole run of ``top_s23a``,
on the RTL of commit ``72d95bd``, left the same eight survivors, so the quota
release changed neither draw.

Receive buffer overflow
~~~~~~~~~~~~~~~~~~~~~~~

A 25G client never overflows its receive buffer, since it sends 0.33 words a
core cycle and the core reads up to one. Port 2's client clock therefore runs four times too fast for a burst
of eight frames, 1,518 and 64 octets in turn, which puts 1.3 words a core cycle
into the buffer. Each 1,518-octet frame overflows, and each 64-octet frame
after it fits in the buffer that the cut frame left empty. The run checks the
counters of *Stuttgart-MTNA interface* (*Registers*) over the burst:

- RX_ABORTS counts, and RX_FRAMES and RX_ABORTS together count at most eight.
  A frame lost whole may share the abort of the frame before it, so the sum
  may be lower.
- RX_FRAMES rises by the frames of the burst that reach the client whole.
- RX_FCS_ERRORS does not change, since every frame of the burst is good.

The ingress bus carries only port 2's lines at that time, at most 0.25 lines a
cycle.

Full ingress buffer
~~~~~~~~~~~~~~~~~~~

While ``tx_rst_n`` is held the calendar stands still, so no line leaves the
ingress buffer. The ``table`` run holds it for 1.5 us with the clients 10%
fast, so every port spends its credit of 122 lines, the last one only if its
credit runs out inside a frame. INGRESS_FREE must then read 48 to 56. After the
release the clients stay fast for 6 us, so the buffer stays full and each line
freed is taken again at once, while the lines freed move from the lowest line
of each bank to its highest. Traffic then stops, INGRESS_FREE and EGRESS_FREE
must return to 1,024 and 512, and the run goes on with frames that must
arrive. With 4 us instead of 6 us one of the 17 searches of the free-map
mutant was not caught.

Hand-applied mutants
~~~~~~~~~~~~~~~~~~~~

Each new check was tried on a copy of the RTL under ``build/``, with the
mutations written in by hand behind plusargs (``+mutant=NAME``,
``+search_call=N`` for the free-map search and ``+mutant_port=P`` to keep a
mutation to one port's copy), so that one build served them all. With no
plusarg the copy is the RTL, and every run passes on it. Built with the bench
before these checks, the copy passes ``errors``, ``table`` and ``apb`` with
each of the first four mutations of the table below, except the searches of
groups 0 and 1.

======================================  ============  ====================================
Mutation                                Run           Result with the mutation
======================================  ============  ====================================
``!is_start`` for ``dropping``, port 2  errors        RX_FRAMES +0 and RX_ABORTS +157 for
                                                      the burst (+4, +4 and 4 frames
                                                      delivered on the RTL)
Bank 3 takes on a choice of bank 2      table         a frame with a bad check sequence on
                                                      the lanes, then port 4's frames in
                                                      port 1's slots
One of the 17 searches of bank 1        table         each of the 17, tried alone, puts a
                                                      bad check sequence, another port's
                                                      frame or a broken packet on the
                                                      lanes. Groups 0 and 1 also fail in
                                                      the run's first microseconds.
Lost PBS write, port 3 client 3         apb           PBS of port 3 client 3 reads FFFFF
``running`` kept set                    all eleven    every run passes
Pad past the count, every port          all eleven    every run passes
Compare against port 6                  table         the table copy changes with no
                                                      accepted request
======================================  ============  ====================================

Packets closed on a slow port
-----------------------------

In the ``errors`` run's one-slot phase port 4 keeps one enabled slot, in the
receive copy as well, and takes 9,600-octet frames. Its ingress credit runs
out within each frame, so each packet leaves on the lanes cut by an error
block. On a port with fewer than five slots the reassembly context starts a
packet only at its end, and the interface (*Egress lines*) has a longer packet
closed in error, with error set on its last line.

Up to the RTL freeze the context handed a packet that was closed before it
started to the egress reader with its skip bit set, and the reader freed its
lines unsent. In ``errors_closed`` port 4's packet of client 0, sequence 85
(2,288 octets, 72 lines on the lanes, ending at core cycle 43,621) was closed
at the quota and never reached the client, nor did the next two (57 and 59
lines), which the error block closes earlier. The run failed with:

.. code-block:: text

    ERROR at 37681.1 ns: port 4 client 0 seq 85: 2288 octets left on the lanes at
      36336.1 ns (core cycle 43621), but no frame closed in error reached the client

A trace of the context's update in that run showed the close at core cycle
42,962 with the port slow, the packet not started, 60 lines held and the
closing line making 61, and ``skip_now`` set.

The context now hands such a packet over whole and it leaves closed in error.
It still frees a packet that a realignment closes before it is queued, as the
interface gives for a lane reset, and a packet on a port with five slots that
is closed by its second line. ``errors_closed`` passes, and port 4 counts six
frames cut with error where it had two. It is one of the sign-off runs, and the
sign-off command's bench check (``--only lock,design,bench``) passed all twelve.

Reassembly now stores frames of up to 63 lines whole on a slow port, and
``closes`` sends frames of 60 to 64 lines to five one-slot ports at once: the
first four must arrive whole and the 64-line one with 1,976 to 2,000 octets and
an error word. Before the repair the 61- to 63-line frames were cut after 1,912
octets.

``closes`` also follows stored frames of 61 to 63 lines at once with a
944-octet frame, whose start shares the terminate's lane word (``[TSDD]``,
``[DTSD]``, ``[DDTS]``) or opens the next slot word (``[DDDT] [SDDD]``), on
one-slot ports and on a four-slot port, and closes frames of 64 to 66 lines at
the quota at each block of a lane word (items CR-20 and CR-23 of the design
review). The run takes 54 us of simulated time and about 9 s. On the RTL of
commit ``c15bf68`` it failed with:

.. code-block:: text

    ERROR at 32651.1 ns: 6 of 12 stored frames of 61 to 63 lines and the frames
      at once after them not all delivered whole (0 alignments not reached)
    ERROR at 32651.1 ns: CLOSED_PACKETS +6 over stored frames and the frames
      after them, expected +0
    ERROR at 58631.1 ns: 3 of 4 quota closes not closed in error with every
      dropped block counted (DROPPED_BLOCKS off by 0 at block 3 -1 at block 2
      -2 at block 1 -3 at block 0)

Every frame after a 62- or 63-line frame whose start shared the terminate's
word was lost there, and DROPPED_BLOCKS rose by 4, 5, 9 and 0 where 4, 6, 11
and 3 blocks were dropped. The run passes on the current RTL. Two weaknesses of
reassembly are not covered by the bench: a short packet that waits for its
close and is freed by a realignment that comes first (CR-21), and the frame
after a 63-line stored frame when a table switch brings the port's next slot
word within 6 cycles (CR-28).

The unit bench ``mtna_egress_tb`` expected the oversize frame of its four-slot
phase to be freed. It now expects it cut in error, and passes with the fixed
reassembly (315 frames whole, 9 cut with error, 4 closed and freed).

Line rate and early closes
--------------------------

``line_rate`` and ``closes`` were written against the defects that simulation
of the top against the interface showed, and each of their checks was seen to
fail on the RTL before the repair:

- 64-octet frames with clients at +50 ppm put an idle block inside a packet of
  port 7 (slot 15, core cycle 4,984). This check hits one alignment from
  power-on. Other start times and offsets showed no idle in 12 to 100 us on the
  old RTL, so a design that keeps the defect at other alignments could pass it.
- 88-octet frames on every port lost frames for credit from core cycle 32,402,
  with 880 to 942 ingress lines in use by the end. The run keeps nominal
  clocks, so it would not see the slower loss of a 10-cycle nomination loop
  (CR-16).
- The lengths of 64 to 160 octets run 1.2 us each, too short for a backlog to
  reach the credit limit. They fail only through the run's own bound of 64
  ingress lines in use, which the old RTL passed by 13 lines.
- Packets opened together start seven ports on 64-octet frames in one client
  word at a fixed lane word count since the marker, and port 0 on 104-octet
  frames two words later, for 1.5 us at each of four start positions. The
  cases run first, from the alignment that the start-up leaves. On the RTL of
  commit ``c15bf68`` the first case put an idle block inside a packet of port
  0 (slot 16, core cycle 1,853). The same case started later passed there, so
  the cases depend on the alignment of the whole run and not only on the
  calendar position.
- Port 7 at 88 octets three words behind seven ports that open 64-octet
  packets together keeps its backlog only if a packet's last line is fetched
  early enough for the nomination loop. With two-line repackers the lines in
  use crossed the bound of 64 at 11.2 us into the case on the RTL of commit
  ``c15bf68``, whose port 7 then ran out of credit and lost frames, and at
  30.4 us in the default run on commit ``39705e4`` (78 lines at most; 23.6 us
  run alone). That spread is why the case runs 40 us. The current RTL keeps
  it at 17 lines.
- ``closes`` saw RX_ABORTS count a frame ended by the next start, a start word
  with an error character pass as data, stored frames of 61 to 63 lines cut,
  90 of 160 early closes on slow ports not sent, and 12 of 72 closes on
  five-slot ports freed. Its sync header check failed every run while data
  blocks carried 2'b01.

Longer runs by hand, outside the sign-off runs, repeated the traffic in which
simulation had found idle blocks inside packets, with ``+line_rate_checks=1``
and the ports started at random client words: 64-octet frames back to back at
nominal clocks for 150 us (``+idle_ns=150000 +idle_ppm=0 +idle_random=1``,
seeds 1 to 8) and frames of 64 to 160 octets at +50 ppm for 100 us
(``+idle_ns=100000 +idle_mix=1 +idle_random=1``, seeds 1 to 6), each with
``+window_ns=200000``. On the RTL of commit ``c15bf68`` seed 1 of the 64-octet
runs put an idle block inside a packet of port 7 (slot 23, core cycle 68,689)
and the other thirteen passed. The current RTL passes all fourteen.

The reassembly repair was also run word by word on the egress alone, with every
mix of the five block kinds in a lane word after an open packet of 0 to 3
blocks, on ports of one to five slots. Every packet matched the interface,
including the drops that it lists for words with several starts. That bench is
not in the repository.

Open points in the interface
----------------------------

Where the interface leaves a choice, the bench accepts either outcome:

- Of two clients with equal finish tags, either may be nominated first.
- A frame shorter than 64 octets may arrive whole, closed in error or not at
  all, since a packet that fits in one lane word is closed at the top.
- The skew field of STATUS may round either way (23 or 24 words for 60 ns).
- After a ``tx_rst_n`` or ``core_rst_n`` restart a port stream may resume in
  the middle of a packet whose head was lost, and each port is judged again
  from its next start block.
- The first marker after a core reset may name either table copy.
- The first access after ``core_rst_n`` may still meet the start-up and end in
  PSLVERR, or return the ID.

A bucket is cut to a smaller CBS at its next refill (interface, Registers).
Red frames must then form the tail of the policed client's frames, and
RX_RED_DROPS must count exactly the frames that did not arrive.

A write of ``MARKER_ROUNDS`` in service makes the receiver lose alignment once,
so the bench leaves the lanes unchecked after such a write until the following
``tx_rst_n`` restart. The interface has a corrupted marker lose alignment, but
``errors_closed`` does not read REALIGNMENTS after the marker that it
corrupts.

Running
-------

From the repository root, with Verilator::

    verilator --binary --timing -Wno-fatal --top mtna_tb -f tb/bench.f -Mdir build/bench/obj -o sim
    build/bench/obj/sim +test=workload +period_ns=0.833

``tb/bench.f`` lists the package, the RTL folders, the macro models, the kit
cell models that the reset synchronizer instantiates, the model and the bench.
The same list runs in the four-state simulator. ``make four_state`` runs the
four-state reset benches of ``tests/four_state/`` at both levels.
