Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. The table keeps each
fault, the fix that the plan took, and the test or run that covers it. Bench
runs are named by their plusargs (``+test=NAME``) in the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A 9,600-octet frame is 301 lines. With store and forward and 128 lines
       of credit a port stops for good near 4,080 octets, and eight ports of
       2,040-octet frames need 520 of the 512 egress lines.
     - Cut-through at both buffers: lines are linked as written, a packet is
       eligible after two lines, the policer charges at the end, and a
       started packet that fails ends in an error block. Egress quota of 64
       lines a port.
     - ``sizes_large`` runs 9,600-octet frames on every port at line rate, and
       every frame must arrive whole and in order (``mtna_scoreboard``). In
       ``errors`` port 4 runs out of credit in mid-packet, RX_ABORTS must
       count, and INGRESS_FREE and EGRESS_FREE must return to 1,024 and 512
       (``mtna_tb``). A full egress quota is only seen in ``mtna_egress_tb``.
   * - DR-2
     - serious
     - 64-octet frames with a kept 12-octet gap need 11 blocks for 10.5 client
       words, 104.8% of five slots.
     - The lane carries frames only and a start may follow a terminate. The
       transmit path regenerates the gap with a deficit idle count.
     - ``sizes_small`` and ``sizes_large`` (64, 65, 68, 1,518 and 9,600 octets
       and a mix) and ``workload``, with egress within 2% of ingress
       (``mtna_tb``). The regenerated gap (5 to 19 octets, 12 on average) is
       checked only in the unit bench of ``mtna_port``.
   * - DR-3
     - serious
     - With a repacker per lane, lane 0 could send blocks of a frame before its
       start block goes out on lane 1.
     - One repacker per port, shared by both lanes, in calendar order.
     - ``sizes_small`` at 64 octets. The blocks of each port, in calendar
       order, must form packets that open with a start block
       (``mtna_lane_monitor``), and frames are checked for order and content
       per client (``mtna_scoreboard``).
   * - DR-4
     - serious
     - Lines of 4, 4 and 2 blocks with one line a slot overload the lane by
       14%, and a nomination per line gives 0.33 slots a cycle against 0.651.
     - Nomination per packet. The scheduler fetches lines by earliest next
       slot against each repacker's block count, with two lines in reserve.
     - ``workload``, ``sizes_small``, ``sizes_large`` and ``review``, with
       egress within 2% of ingress (``mtna_tb``) and no idle block inside a
       lane packet (``mtna_lane_monitor``). Not covered: no RTL assertion holds
       the 10-cycle loop. The unit bench of ``mtna_port`` bounds the
       partition's share to 4 cycles.
   * - DR-5
     - moderate
     - A 16,380-word period that includes the marker shorts slots 19 and 39
       by 244 ppm.
     - One marker, then ``MARKER_ROUNDS`` whole rounds (16,381 words).
     - ``mtna_lane_monitor`` requires exactly 20 x ``MARKER_ROUNDS`` words
       between markers. This is seen only at ``MARKER_ROUNDS`` = 16, in
       ``resets``, ``errors``, ``table`` and ``review``. No run sees
       two markers at the reset value of 819.
   * - DR-6
     - serious
     - A receive reset in mid-frame moves a Gray pointer by five bits at once,
       and a clean zero replays 13 stale words.
     - Every asynchronous FIFO takes each side's reset into the other side,
       so both pointers empty together, and the reader aborts the frame.
     - ``resets`` (each port_rx_rst_n, mtn_rx_rst_n and tx_rst_n), alone for
       200 ns in mid-traffic. No frame may be duplicated, reordered or
       altered, and every frame sent after the reset has settled must arrive
       (``mtna_scoreboard``).
   * - DR-7
     - serious
     - An APB access during core reset waits for ever, and a reset between
       acknowledge and capture writes twice.
     - Core reset and init done are synchronized into apb_clk, and an access
       during either ends at once with PSLVERR. Both resets clear the request.
     - ``apb`` requires PSLVERR within two cycles during core_rst_n, and a
       write cut by apb_rst_n or core_rst_n must land at most once.
       ``resets`` makes an access in the first apb_clk cycle after each
       reset (``mtna_tb``). Not covered: an access during init only has to
       end within the 400-cycle time-out.
   * - DR-8
     - serious
     - A lost terminate leaves a client's packet open until the egress buffer
       fills, and a lane reset splices frames.
     - One open client a port. A start while open, an error, a realignment, a
       lane reset or a full quota closes the packet and drops blocks until
       the next start.
     - ``errors`` (a corrupted terminate, a corrupted marker and one lane reset
       in mid-traffic). Content and length are compared with the model, so a
       spliced frame fails (``mtna_scoreboard``), and REALIGNMENTS must count.
       A start while open, a realignment and a full quota are closed in
       ``mtna_egress_tb``.
   * - DR-9
     - serious
     - The two ends switch a changed slot thousands of words apart, and a
       table with five adjacent slots needs a grant every three cycles.
     - Active and standby tables at both ends, switched at a marker that
       names the copy. At most five slots a port, four positions apart.
     - ``table`` (ports 3 and 7 trade slots 15 and 35 in mid-traffic, a sixth
       slot for port 4). TABLE_SWITCH must agree with the model's table check
       (``mtna_tb``), and the copy may change only at a marker after an
       accepted request (``mtna_lane_monitor``). The four-position rule is
       refused only in ``mtna_ingress_tb``.
   * - DR-10
     - serious
     - The east block's macros stack to 521 um against 144 um, and the top
       came to 53% utilization against 62%.
     - Buses pass through the partitions with one register stage each, an
       8 um control band, and an east block sized from its packing.
     - The floorplan steps of ``make ci`` (``port_floorplan``,
       ``top_floorplan``) check the starting utilization within one point of
       62%, SRAMs east of the partitions without overlap, channels and the
       4.5:1 outline. Layout picture ``runs/mtna_top.png``. Not covered: the
       height of the 8 um control band.
   * - DR-11
     - serious
     - A free list in the egress link macros needs 2.98 accesses a cycle
       against 2.0.
     - Free lines in flops; the link macros see one write and one read a line.
     - The assertions ``writes_apart``, ``read_apart`` and ``allocation_ready``
       in ``mtna_egress_buffer`` (no bank takes two accesses in a cycle, and
       every allocation finds a free row). The bench, as the sign-off command
       builds it, does not enable assertions, so they do not run there. A
       review bench of reassembly checked the same conditions every cycle
       over its cases and found none broken.
   * - DR-12
     - moderate
     - Lanes at +100 and -100 ppm drift 3.3 words a marker period.
     - Both lanes come from one transmitter, at one frequency.
     - ``deskew`` (60 ns between the lanes, both at the -80 ppm of tx_clk,
       clients at -90 to +85 ppm). The STATUS skew field is read and no block
       may be lost (``mtna_tb``).

Second review
-------------

The cases below were found by reading the plan and the requirements. Each was
settled in the specification and given a test.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - serious
     - Back-to-back 68-octet frames end in lane 4, so the gap can only be 4 or
       12 octets. A far client at +100 ppm against tx_clk at -100 ppm then
       fills the egress quota in about 3 ms.
     - Above the fill threshold the transmit buffer may remove a whole idle
       word after a terminate, leaving the terminate and the rest of its word
       as the gap.
     - ``review`` (68-octet frames, clients at +100 ppm with an 8-octet
       average gap, tx_clk at -100 ppm). Egress must stay within 2% of ingress
       (``mtna_tb``) and no frame may be lost (``mtna_scoreboard``). The
       shortened gap itself is checked in the unit bench of ``mtna_port``.
   * - SR-2
     - serious
     - A nominated packet that is discarded leaves the scheduler waiting for a
       last line that never comes.
     - A packet whose first line has left its port is never discarded: it is
       ended by an error line that the scheduler fetches as any last line.
       Only a frame still wholly inside the port is dropped, before any
       nomination can name it.
     - ``errors``. Three frames of port 2 with a bad check sequence must never
       arrive whole, RX_FCS_ERRORS must count 3, and every later frame of port
       2 must arrive. Port 4 runs out of credit in a nominated 9,600-octet
       frame, and its lines must return to INGRESS_FREE (``mtna_tb``).
   * - SR-3
     - serious
     - A port with four slots receives lines slower than its client sends
       them, so cut-through breaks long frames.
     - On a port with fewer than five slots the egress buffer queues a packet
       only when complete, and closes a frame longer than the quota in error.
     - ``review``, where port 0 keeps four slots and takes 1,518-octet
       frames at 75% load, and no frame may be cut (``mtna_scoreboard``).
       ``errors_closed``, where port 4 keeps one slot and every packet of 64
       lines or more on the lanes must reach the client closed in error
       (``mtna_tb``).
   * - SR-4
     - serious
     - After a tx_clk reset alone the far end counts slots from the wrong
       word and sends whole frames to another port until the next marker.
     - After a reset that empties a lane transmit buffer, both lanes send
       invalid headers and restart the calendar with a marker.
     - ``resets`` (tx_rst_n alone) and ``review`` (three tx_rst_n
       pulses). No frame may reach another port (``mtna_scoreboard``), and the
       lanes must deskew again. Not covered: the invalid headers before the
       first marker, since ``mtna_lane_monitor`` judges the lanes from that
       marker on.
   * - SR-5
     - serious
     - Each tx_clk reset discards lines in the transmit buffers whose egress
       credits never return, until a port stops.
     - The port returns one credit for each discarded line, also for lines
       arriving during the clear.
     - ``review``, where every port must carry 98% of its offered bits
       after three tx_rst_n pulses (``mtna_tb``). The exact credit count, with
       lines arriving during the clear, is checked in the unit bench of
       ``mtna_port``.

Review of the changes after the first synthesis
-----------------------------------------------

The first synthesis moved the plan: ``CLIENTS`` went to 6, the scan chains to
8 a partition and 16 at the top, clock gates came in, the outline grew taller
to stay at 4.5:1, and the top's own logic came to about 78,000 cells. The
changed plan, with the rules settled after the second review, was reviewed
again in the same way. The outline (about 750 x 167 um), pin counts, port
budgets, chain lengths, reset length, rates and the shortened gap were found
sound.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-1
     - serious
     - The store-and-forward rule for a port with fewer than five slots was
       not in the interface, so a four-slot port underruns every frame over
       about 300 octets, and a testbench written from the interface cannot
       check it.
     - Rule written into the interface: chosen per packet at its start from
       the receive copy in use, frames up to 2,000 octets, a longer one closed
       at its 64th line.
     - ``review`` (a four-slot port carries 1,518-octet frames whole) and
       ``table`` (port 2 drops to four slots in mid-frame, so its started
       packet stays cut-through and underruns, and TX_ERRORS counts while
       CLOSED_PACKETS and RX_ABORTS do not). ``mtna_egress_tb`` closes a longer
       frame, but does not check that it ends at the 64th line.
   * - CR-2
     - serious
     - With a switch pending, a later write to the transmit standby copy goes
       live unchecked at the marker (a port with six slots, two at one
       position).
     - Writes to the transmit standby copy answer PSLVERR while a switch is
       pending; a switch request in a marker's cycle takes the next marker.
     - ``table`` (a TX_STANDBY write after a switch request must end in PSLVERR
       and leave the entry, ``mtna_tb``). ``mtna_ingress_tb`` checks the same
       refusal, and that a request in a marker's cycle switches at the next
       marker.
   * - CR-3
     - moderate
     - A partition tree of 300 ps against a top built to 200 ps gives 190 ps
       of core_clk skew against 120 ps.
     - Partition insertion held to 200 ps within 15 ps, top built to the
       measured partition figure, 40 + 50 + 30 ps budget.
     - Not covered: no check holds the partition insertion to 200 ps within
       15 ps. The flat clock tree check (``make clock_tree``) holds core_clk
       to 650 ps of insertion and 120 ps of skew over both levels, but it
       needs the routed top.
   * - CR-4
     - moderate
     - The rest of a packet cut by tx_rst_n arrives with no first line.
     - The transmit buffer drops lines up to the next first line and returns
       their credits, as it already did; the interface now says so.
     - The unit bench of ``mtna_port``, where after tx_rst_n in mid-traffic no
       client word may stand outside a frame and every egress credit must
       return. ``resets`` and ``review`` pulse tx_rst_n as well, but
       their sinks are relaxed until the reset has settled, so only the credits
       are seen there.
   * - CR-5
     - minor
     - MARKER_ROUNDS below 232 takes more than the 216 ppm left for markers.
     - The interface gives 232 as the least value for line rate; smaller
       values serve short tests.
     - Not covered: a rule for software, which the design does not enforce. The
       runs use 16 and the reset value of 819.
   * - CR-6
     - minor
     - A fill threshold of 32 or more never shortens the gap, so the quota
       fills in about 3 ms at 200 ppm.
     - The interface limits the threshold to 28 words.
     - Not covered: a rule for software, which the design does not enforce
       (``apb`` writes 30 and reads it back).

Review of the changes after the first full pass
-----------------------------------------------

Closing the first full pass changed four pieces of the structure: a buffer
at every client port, a shift-mode timing window between the levels, a branch
of its own for the top's reset synchronizers, and a buffer after the root
clock muxes. One reviewer with no part in them worked cases through them from
the requirements, the plan and the changed scripts and constraints. The
buffer count (1,160) and their room in the north gap (about 44% of two rows),
the hold gain at the client ports and the root buffer's effect on skew and
insertion were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-7
     - minor
     - The partition is closed at its own pins against the 40% client budget,
       and the top's buffer and about 1 um of wire add some 20 to 25 ps to
       every client input and 10 to 20 ps to every output, so a client path
       with less slack than that in the partition would fail at the top's
       pins.
     - None in the partition: the budget is judged where the client is, at
       the top's pins, and the partition's client paths keep far more slack
       than the buffer takes.
     - The top's sign-off timing, which holds every client port of the top to
       its budget in both modes at both corners (run ``top_release``).
   * - CR-8
     - moderate
     - The shift window lets a partition's scan and reset inputs arrive 20 ps
       before the partition's mean test clock arrival, but the top's drivers
       are timed on a trunk whose lead over a partition's registers is not
       derived: the trunk mismatch (40 ps) and the top-to-partition share
       (30 ps) would allow up to 65 ps. Bus and band inputs keep a minimum of
       0 though they too come from flops on the same trunks.
     - The window stands as a budget of the partition, and flat timing of
       both levels in shift at both corners decides whether the top meets it;
       where it does not, the miss stands in the pending list with its
       figure.
     - ``make flat_timing`` in shift mode (run ``top_release``).
   * - CR-9
     - minor
     - ``apb_rst_n`` and the two lane resets reach no partition, so their
       branch holds every load and separates nothing; the search for the
       synchronizers' loads follows only buffers, so an inverter pair from
       synthesis would carry partition pins onto the branch.
     - Harmless for the three resets; the partitions' reset pins of
       ``core_rst_n`` and ``tx_rst_n`` are reached through buffers only in the
       synthesized netlist.
     - The top's 400 ps bound to every partition reset pin, held by the flow's
       final check and the sign-off timing (run ``top_release``).
   * - CR-10
     - none
     - No fault shown for the root mux buffer: it is common to the register
       tree and the trunk, so skew does not change, and insertion rises by
       an estimated 15 to 25 ps.
     - None.
     - ``make clock_tree`` and ``make clock_slew`` (run ``top_release``).

Review of the changes of the second closure round
-------------------------------------------------

The second round changed the north gap to one row of client buffers, moved
the Gray pointer regions, gave the partition's abstract ports the metal that
continues each pin, added a shift-hold pass to the repair stage and a strap
pair to the wide logic channel. One reviewer with no part in them worked
cases through the scripts and the placed and routed files of run
``top_round2``. Found sound: every one of the 1,160 buffers fits the single
row within 0.36 um of its pin and the taps stay within 31 um of each other,
the region search keeps each region on rows, no port takes another net's
metal, the partition's repair stage is unchanged by the shift pass, and the
channel pair stands clear of the macros' halos.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-11
     - moderate
     - A lane write pointer's region now stands among its lane clock's
       registers and takes the synchronizers' first stages with it, while the
       second stages stay with the reading logic: ``u_mtn1_rx``'s bit 3 has
       its two stages 198 um apart, and ``u_mtn0_rx``'s bits 4 and 5 have
       140 and 170 um. The wire between the two stages, which should be the
       shortest of the crossing, is its longest, and shortens the first
       stage's settling time.
     - Fixed. A lane's write pointer keeps its region among its lane clock's
       registers, and both stages of its synchronizer share a second region
       where the first placement put the second stages, beside the deskew
       logic. The Gray bus then crosses about 195 um, where each bit is
       buffered differently (run ``top_s16e``: 176.2 ps of spread at the fast
       corner), so the repair stage pads the early bits of every Gray bus
       beside their first stage until the bits lie within 100 ps at both
       corners. Adding the second stages to the pointer's region was tried
       twice and taken back: for every Gray bus (run ``top_s14b``, final
       setup -612 ps) and for the two lane pointers only (run ``top_s16c``,
       routed setup -278 ps at the queue descriptors).
     - Query of the routed top: stage to stage at most 4.3 um.
       ``make crossing_report`` on run ``top_s16k`` and in the last
       ``make signoff`` (``runs/closure_round5.rst``). Settling time is not
       computed by any check.
   * - CR-12
     - minor
     - After the abstract's cut, an obstruction beside pin ``rx_data[6]`` on
       M5 (3.744 to 3.840 um) holds only a 24 nm wire of another net at its
       west edge, and the 72 nm beside the pin is empty but kept, because
       the piece is wider than the layer's minimum.
     - None yet. Writing every net's metal in the edge band would let the
       cut shrink such pieces to the foreign metal.
     - The router's own check (no violation) and sign-off's LVS, both on the
       new abstract (run ``top_round2``).
   * - CR-13
     - minor
     - The highest row piece at the die's west end (0 to 1.13 um,
       171.45 to 171.72 um) and its end cells survive the north gap's rework,
       because the test for dropped rows demands a top below the die's top
       edge. It lies 2 um west of the first client pin.
     - None needed now; the test would take equal tops too.
     - The floorplan check (run ``top_round2``).

Review of a transmit buffer change for the egress goal
------------------------------------------------------

To reach the egress goal, a change to the partition's transmit buffer kept
its stream for four idle words after a frame's gap, so that a frame up to four
words late started on two lines instead of the restart lead of four. The
bench then read 200.01 Gb/s of egress with all twelve runs passing. One
reviewer with no part in the change worked cases through the buffer's RTL at
both versions, with a directed bench on the buffer alone that wrote the lines
at chosen times. The change was not taken, and the egress goal stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-14
     - serious
     - Frame A of two lines ends with no gap, and frame B of six lines
       follows 1 to 4 words after A's end, its second line on pace and its
       later lines 17 ns behind, within the egress reader's bound. With the
       change B starts on two lines, its third line is not in when needed,
       and B is cut with an error word. The old rule waits for four lines and
       sends B whole. A frame late after its gap means that the whole stream
       has slipped, so its lead is 10.24 ns plus that line's delay, not the
       31 ns of the restart lead that the change's reasoning assumed.
     - Change not taken. A late start on three lines, or on a whole frame,
       with its throughput measured, is the next step.
     - The review's directed bench on the buffer (sweep of B's phase around
       A's end, 1 ns steps); not in the repository.
   * - CR-15
     - moderate
     - Already in the buffer as built: a frame of a slipped stream that is on
       time after its gap, with its second line in 4 to 10 ns before its
       start, starts on two lines and underruns when the next line comes at
       the reader's 17 ns bound. The interface's statement that the two-line
       start covers the reader's delivery jitter holds only for a stream
       that has not slipped.
     - Open. Either the reader's bound must be shown to hold for a slipped
       stream, or the two-line start needs a check of its lead.
     - Not covered by the bench, whose runs never bring a slipped stream and
       a line at the reader's bound together. The review's directed bench
       shows it from -10 to -4 ns of the sweep.

Review of the repairs to the ingress stream and reassembly
----------------------------------------------------------

Simulation of the top against the interface found frames lost at line rate,
idle blocks inside packets on the lanes, and packets of a slow port closed or
freed where the interface sends them. The repairs changed the scheduler's
ranking, the repackers' staging and the ingress buffer's bank rule, and the
way reassembly writes, queues and frees short and stored packets. Each change
was reviewed as the plan was, by a reviewer with no part in it, who had the
requirements, the plan and the change. Both reviewers worked cases through the
RTL with directed benches of their own, which are not in the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-16
     - moderate
     - Every port sends 13-block packets (88-octet frames) at line rate with
       clients at +100 ppm and ``tx_clk`` at -100 ppm. Each packet boundary
       costs idle fill after the terminate while the next packet's first
       line waits for the nomination loop. With the loop at 9 cycles, as
       built, 0.418 blocks a packet are lost against 0.4965 of spare; with
       the 10 cycles that the interface allowed, 0.654 are lost and the
       ingress backlog grows until credit runs out.
     - The interface states the loop as built (9 cycles) and that line rate
       with 13-block packets needs 9 or fewer. The RTL is unchanged.
     - ``line_rate`` runs 88-octet frames for 30 us at nominal clocks, which
       a 10-cycle loop would also pass. No run holds the loop to 9 cycles.
   * - CR-17
     - moderate
     - The bank lookup for the next line write starts at P7's ``ibus_out``
       pins and takes 403 ps of top logic to ``write_ahead_bank`` in the
       synthesized netlist, where the partition's budget leaves the top
       only about 192 ps for a bus wire.
     - None needed: the routed top meets it with 50.9 ps of setup slack from
       ``u_port7`` at the slow corner (run ``top_s17d``, the flow's
       parasitics). A landing register at the top would cost a cycle and
       about 280 flops.
     - The sign-off setup check of the top, which times these paths.
   * - CR-18
     - minor
     - After a table switch port 7 sends at index 39 of the old copy and
       index 0 of the new one, so two of its slots come 5 cycles apart,
       against the rule that two slots of a port lie at least 7 places
       apart. No gap appeared in 60 switches.
     - The specification limits the rule to one table and says why a closer
       pair across a switch does no harm. No RTL change.
     - ``table`` switches tables in mid-traffic.
   * - CR-19
     - minor
     - The repacker's count behind a deadline is two cycles old and the
       distance one, so a deadline can be 2 places later than the slot that
       the line serves (deadline 7 where the slot is 5 places away).
     - The specification states the lag and why a pick at a deadline of 7
       or more is in time. No RTL change.
     - ``line_rate`` and ``workload``; the review's least margin was 3 to 4
       cycles.
   * - CR-20
     - moderate
     - On a port with fewer than five slots a stored frame of 62 or 63
       lines ends in a lane word that also carries the next frame's start
       (for example ``[D T S D]`` at 61 lines held). Reassembly refuses a
       start with more than 60 lines held, so the next frame is dropped and
       counted only in CLOSED_PACKETS, although the quota is not full.
     - A start is judged by the lines that its burst writes, with the lines
       already handed to the reader counted as leaving (CR-27).
     - ``closes`` follows stored frames of 61 to 63 lines at once with
       another frame, with the start in the terminate's lane word and in
       the next slot word, on one-slot ports and a four-slot port. It lost 6
       of 12 such frames on the RTL of commit ``c15bf68`` and loses none
       now.
   * - CR-21
     - minor
     - On a slow port a short packet that waits for its close at the next
       operation (an open packet needed both writes of its lane word) is
       freed when a realignment comes before that operation, although its
       own closer closed it.
     - Open. The freed test can leave out a packet that waits with its own
       close.
     - Not covered by the bench.
   * - CR-22
     - minor
     - A frame that needs a 64th line is closed in its 63rd line, whose
       fourth block becomes the error block, where the interface said it
       was closed at its 64th line.
     - The interface says that the 63rd line ends in the error block when
       the 64th line comes.
     - ``closes`` checks the 64-line frame's length (1,976 to 2,000 octets)
       and its error word.
   * - CR-23
     - minor
     - With one to three blocks held at 62 lines, a burst of four data
       blocks closes the packet in its line, and the blocks after the error
       block are not counted in DROPPED_BLOCKS, while the frame's blocks in
       later bursts are.
     - The blocks after a quota close in its own burst are counted, whatever
       the open packet's state.
     - ``closes`` reads DROPPED_BLOCKS after quota closes at each block of a
       lane word. On the RTL of commit ``c15bf68`` it was short by 0, 1, 2
       and 3 for closes at blocks 3, 2, 1 and 0, and it is exact now.

Checked and found sound by the reviewers: the bank prediction (no fetch was
refused in any run), the staging of a packet's first line once its second is
issued, the held-block count, no idle block inside a packet over packets of 10
to 1,202 blocks and tables at the least spacing, the quota arithmetic (at most
63 lines and the tail a port, 256 lines a bank), every mix of terminate, start,
data, error and idle blocks in one lane word at every alignment after an open
packet of 0 to 3 blocks (25,000 cases, with the drops that the interface now
lists and no others), table switches between fewer than five and five slots,
and the one-cycle context loop, which keeps 45.1 ps at the slow corner in a
synthesis of the egress alone.

Review of the second repair of line fetching and reassembly
-----------------------------------------------------------

Simulation against the interface showed that the repairs above had not
removed idle blocks inside packets at line rate, that the frame after a stored
frame of 62 or 63 lines was lost (CR-20), and that DROPPED_BLOCKS missed the
blocks after a quota close (CR-23). The scheduler's ranking, the repackers' line
store and reassembly's start rule were changed again, and each version was
reviewed by a reviewer with no part in it, who had the requirements, the
plan, the specification and the change, and worked cases through the RTL with
cycle models and directed benches of their own (not in the repository).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-24
     - serious
     - Ports whose next line opens a packet took the picks while a line that
       continued a packet waited. Case: port 0's third and last line of a
       packet waits from cycle 36,664 while thirteen picks go to other ports,
       ten of them to opening lines, and the bank rule holds it twice, so
       its slot word leaves with two idle blocks inside the packet. Ranking
       every continuing line ahead of every opening line, the first repair,
       let 88-octet frames on every port build a backlog of 174 ingress
       lines in 30 us.
     - A line that opens a packet ranks 7 places, one slot spacing, later
       than its deadline, and at equal rank a continuing line goes first.
     - ``line_rate`` opens seven ports' packets together with the eighth two
       words later, first in the run. On the RTL of commit ``c15bf68`` it
       put an idle block inside a packet of port 0 at core cycle 1,853.
   * - CR-25
     - serious
     - With the bias and two-line repackers, ports 0 to 6 open 64-octet
       packets together and port 7 runs 88-octet frames 3 words later. Port
       7's last line becomes fetchable at rank 21 and waits 15 cycles behind
       opening lines ranked 10 to 14, so its next packet's first lines come
       after the nomination loop too late for the terminate's word. Each
       boundary then costs three blocks against half a block of spare, and
       port 7's backlog grew to 132 lines until its credit ran out at 70 us.
       Ranking by any other bias only moved the failure to another mix.
     - Each repacker holds three lines, so a packet's last line is fetched
       while two lines still go out and the nomination loop runs behind them.
     - ``line_rate`` runs that mix for 40 us with at most 64 ingress lines
       in use.
   * - CR-26
     - minor
     - At equal rank the lower port went first, so an opening line of a
       lower port could take the pick from a continuing line of the same
       rank.
     - The tie goes to the continuing line, and then to the lower port.
     - By reading of the compare tree.
   * - CR-27
     - serious
     - The first repair of CR-20 took a start at 61 or 62 lines held when
       its first lines would fit once the stored frame's lines were
       released. After a 63-line frame with the start in the terminate's
       word, the start's first two lines then needed two releases within
       about 11 cycles, which the reader does not promise.
     - A start is taken by the lines held, as the specification tabulates
       (always at 61 or fewer, at 62 unless its own line follows an open
       packet's raw line or a slow port's short packet, never at 63). A
       packet with lines written at a full quota is held and closed once a
       line is released.
     - ``closes`` (frames after stored frames of 61 to 63 lines).
   * - CR-28
     - moderate
     - A table switch puts a one-slot port's next slot word 5 or 6 cycles
       after the word that ends a 63-line stored frame (slot 39 or 19 before
       the switch, slot 0 or 20 after). The quota counted the first line back
       7 cycles after the terminate's operation, so the next word still found
       63 lines, and the frame after the stored one was lost, whether its
       start shared the terminate's word or opened the next word (CLOSED_PACKETS
       +1, DROPPED_BLOCKS +117 to +119).
     - A line goes back to its port's quota at its read (CR-30 to CR-34).
     - ``closes`` runs the 24 cases of ``quota_switch`` (stored frames of 61
       to 63 lines, slot 39 or 19 to slot 0 or 20, the next start at each
       block). On the RTL of commit ``12bde6e`` 10 of them lose the next
       frame, all after 63 lines. None does now.
   * - CR-29
     - minor
     - With three lines, a packet's first line waited one cycle after its
       second line had gone to the banks when that line's fetch went out in
       the cycle in which the previous packet's last line left the store. The
       slot word was still complete within two cycles of the take.
     - Open, and stated in the specification. Letting the first line move
       in the cycle in which its second line arrives removed every such wait
       in the review's unit bench, but the top laid out with it (run
       ``top_s21d``) did not route, so it was taken back.
     - The review's unit bench of the repacker, which checks the held count
       and the first-line rule against a reference every cycle (not in the
       repository): 628 such waits in 2 x 10^6 cycles at one setting, and
       none in 1.2 x 10^7 cycles over six settings with the change.

Checked and found sound by the reviewers: no opening line is picked ahead of a
continuing line whose deadline is 7 or less, the 7-bit deadline and the
compare key, the one-cycle skew between the opening flag and the registered
deadline, the bank rule holding a waiting port in consecutive cycles (least
slack 9 cycles in those runs), no idle block inside a packet in about 3,700
random runs of a cycle model around the ingress RTL (least slack 5 cycles) and
in 160 opened-together cases of the bench, table switches that bring a port's
slots 5 or 3 places apart, frames after stored frames on two- and four-slot
ports at every start position with four ports loaded (48 cases), quota closes
from every start block and with the terminate and next start in the closing
word (56 cases, DROPPED_BLOCKS exact), a held packet with the reader stopped,
a lane reset during a staged start and during a held packet, and that a packet
held at a full quota always has 62 lines already handed to the reader ahead of
it, so it cannot lock up.

Review of the quota release
---------------------------

The repair of CR-28 changes when the egress reader gives a line back to its
port's quota. It was reviewed by a reviewer with no part in it, who had the
requirements, the specification and the change, and worked cases through the
RTL with unit benches of the reader and buffer and directed benches of the
top (not in the repository). The first version counted a line at its read only
when no line read three cycles earlier went back in the same cycle, so that
reassembly saw one release a cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-30
     - moderate
     - Once one line went back late, every line read three cycles after it
       went back late too while the reader issued every cycle, even with
       EGRESS_FREE far above 32. Case: ports 1 to 7 at 63 lines with their
       credits released at once, and a one-slot port storing 63 lines. After
       one cycle at 31 free lines no line was counted at its read up to 72
       free lines, and the next frame's start was refused in 24 of 24 cases.
     - Reassembly takes a release counted at the read and a late release in
       the same cycle, so no line waits for another.
     - The review's directed bench (not in the repository).
   * - CR-31
     - minor
     - A line counted at its read helps only if the reader picks the port
       within one or two cycles. With other ready ports at equal credit,
       round robin kept a one-slot port behind seven others, and the next
       start was refused with EGRESS_FREE at 120 (9 of 24 such cases).
     - The reader ranks a port at its full quota first, and among those a
       port with a hand-over in the last three cycles (CR-34).
     - The review's directed bench (not in the repository), and the ten
       cases of ``closes`` with seven ports at 63 lines (CR-34).
   * - CR-32
     - minor
     - The specification's bound for the rows counted back ahead of their
       allocation took 2 unseen allocations, where the registered count
       lags by up to five cycles (5 rows a bank). The conclusion holds with
       3 rows to spare in each bank.
     - The specification gives the five-cycle lag.
     - By reading.

Checked and found sound by the reviewer: every read released exactly once
(about 10.1 million reads in 165 random unit runs with skipped lines,
realignments, resets in mid-flight and EGRESS_FREE crossing 32 both ways), no
allocation from an empty bank, no port above 64 lines, the start table, the
hold at a full quota and the 62-line close unchanged, and every bench run of
the repository passing with the first version.

Review of the release at the read
---------------------------------

The first repair of CR-28 gave a line back at its read only while the egress
buffer held 32 free lines or more, and with seven other ports ending 63-line
stored frames in the same round the one-slot port's next frame was still lost
(EGRESS_FREE at 18 to 24). Every line is now freed and counted back at its
read, and a freed row skips the free map when the bank's map shows none. This
change was reviewed by reviewers with no part in it, who had the
specification and the change and worked cases through the RTL by reading.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-33
     - serious
     - A row freed while its bank's prefetch held two rows, one of which was
       taken in that cycle, went to the free map, whose summary shows it two
       cycles later. With every port near its quota and the bank's map
       empty, the third allocation in that bank found no row once the quota
       had counted the row back at its read.
     - A freed row takes the prefetch place ahead of the map, including the
       place that the cycle's allocation leaves (CR-36).
     - A random unit bench of the buffer (not in the repository) that
       allocates every row the quota has counted back, with banks up to
       256 rows held. It finds a take from an empty prefetch on the buffers
       of commits ``fc4f1c5`` and ``fc00564`` and none on the current one
       in 6 seeds of 400,000 cycles. No bench case of the top reaches this
       state (least EGRESS_FREE 18).
   * - CR-34
     - serious
     - With ports held at a full quota, their close lines took the bank of
       a one-slot port's first line in the cycles before its next slot
       word, so the line came back one cycle late and the next frame was
       lost. With up to five ports at a full quota together, round robin
       also read the one-slot port last.
     - A close without a burst waits while a ready port at its full quota
       has its next line in the bank that the close would take, and the
       reader ranks a full port with a hand-over in the last three cycles
       first.
     - ``closes`` and ``quota_switch`` end with ten cases in which the
       seven other ports, on four slots each, end 63-line stored frames in
       the same round as the one-slot port (6, 0 or 4). On the RTL of
       commit ``72d95bd`` 8 of them lose the next frame in
       ``quota_switch`` and 7 in ``closes``. None does now.
   * - CR-35
     - minor
     - The specification and the README still gave the 32-line rule and the
       late release.
     - Both state the release at the read.
     - By reading.
   * - CR-36
     - serious
     - With the first fix of CR-33, a bank's map showing one row, which that
       cycle's refill took, sent a row freed in the same cycle to the map.
       The third allocation within three cycles then took a stale row from
       an empty prefetch, so a row in use could be handed out again.
     - A freed row fills the prefetch before the map, and goes to the map
       only while two rows are prefetched and none is taken. Those two rows
       cover the summary's two cycles.
     - The unit bench of CR-33.
   * - CR-37
     - minor
     - The hand-over rank put a recent hand-over ahead of free credit for
       ports below their quota as well.
     - It applies to ports at their full quota only.
     - By reading.
   * - CR-38
     - minor
     - The wait of a close for a full port's read lengthened the operation's
       own path (about ten gate levels ahead of the allocation). The full
       quota seen by the wait lags a cycle, so a close can wait one cycle
       for a port that its read has already taken below the quota.
     - The wait holds back only the pick of a close. The one-cycle wait is
       left, since it loses no line.
     - By reading.

Checked and found sound by the reviewers: the row is written no sooner than
the cycle after its allocation, when the read has taken its data and link
word, each read frees and releases exactly one line, skipped lines are
released as they are read, the skip bit of a reused first line is written
after its lookup, EGRESS_FREE reads 512 at rest, and reset leaves the maps and
prefetch consistent, no deadlock between the reader and the waiting closes,
and order within a port unchanged by the hand-over rank. Not checked by the
reviewers: timing of the new paths, which the layout of ``top_s24e`` meets.

Review of the egress stream
---------------------------

A frame that followed another directly on the lane reached its transmit buffer
only with its second line, and the buffer wanted that line across the crossing
by the word in which the owed gap ran out, so the stream lapsed and the client
left 5 to 10 idle words (egress 199.963 Gb/s in the specification's window). A
five-slot port now queues a packet at its first update, and the transmit
buffer also starts a following frame on a first line that has been in for four
words, waiting for that up to two idle words. The change was reviewed by a
reviewer with no part in it, who had the specification and the change and
worked cases through the RTL by reading. The first two rows come from bench
runs of earlier versions of the change.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-39
     - serious
     - With a following frame started on a first line that had been in for
       a word, port 6 in ``closes`` started the frame after a packet of eight
       blocks closed in error. The frame ran on about a word of lead,
       and a line that came 3.5 ns late ran it dry (an error word).
     - The first line must have been in for four words, the time of a line,
       which gives the second line the lead that the two-line start gave the
       third.
     - ``closes``, five-slot cases, no frame cut.
   * - CR-40
     - moderate
     - With the owed gap only, a following frame whose first line had been in
       for one word lapsed although its second line came in the next word
       (one lapse in the first three length-step runs of ``egress_gap``).
     - The frame may wait for its start until two idle words have gone out,
       which the specification's 12-octet gap allows.
     - ``egress_gap``, 68 runs, no lapse.
   * - CR-41
     - serious
     - Across a table switch a five-slot port's slot words can stand 8 lane
       words apart, and the egress reader can deliver a line up to 17 ns
       late. A following frame started on a first line aged four words then
       needs its second line within four words of its start, and can run dry
       with an error word where the two-line start lapsed.
     - None. The margin is that of the two-line start for a frame's third
       line, which meets the same switch or delay between its second and
       third lines, and that of every line inside a frame. Only the restart
       lead of four lines covers a switch in a thin stream.
     - Listed as an open weakness. ``table``, ``quota_switch`` and the
       switch cases of ``closes`` show no frame cut.
   * - CR-42
     - minor
     - At a full-quota hold a five-slot packet with one line is now sent in
       error where it was freed. Whether CLOSED_PACKETS counts it as before
       was not traced in the review.
     - None needed in the specification, which closes a started packet in
       error.
     - ``closes`` and ``quota_switch``, which check CLOSED_PACKETS and
       DROPPED_BLOCKS around full-quota holds.

Checked and found sound by the reviewer: the start, close and skip terms of the
context and the count of the first hand-over, the early-close expectation of
the bench (sent when the start block and the blocks before the error block add
up to 8 or more), a one-line first hand-over in the egress reader, the clearing
of the new counters on ``tx_rst_n``, on the FIFO clear and on a cut frame, at
most two idle words ahead of a following frame, and the frame and error
counts. Not checked by the reviewer: timing of the changed paths, which the
layouts judge.
