Stuttgart-MTNA specification
============================

Stuttgart-MTNA adapts eight 25G Ethernet clients to two 100G MTN lanes and
back, at 200 Gb/s each way, for a metro transport edge chip that carries four
such blocks. It is built on ASAP7 as one top level, ``mtna_top``, that holds
eight copies of one hardened port partition, ``mtna_port``, and 36 SRAM macros.
The core clock is 1.2 GHz (833 ps).

What is seen at the pins and registers, the formats of blocks, lines and lane
words, and the behaviour of each reset are given in *Stuttgart-MTNA interface*.
This note gives the structure behind them and the figures that size it.

Data flow
---------

A client frame enters its port partition on ``port_rx_clk``. The receive
elastic buffer drops whole idle words and hands the frame to ``core_clk``. The
frame check, the 64b/66b encoder and the classifier work on it in one pipeline.
A frame is bad when its check sequence or its terminate is wrong, when its
start word holds anything but the start character and the preamble octets as
data, or when the next start comes before its terminate. A bad frame counts in
RX_FCS_ERRORS. The encoder writes the client index into the start block, and
four blocks make one line. The policer colours the frame at its start and
charges its length at its end. Lines leave the partition eastwards on the
ingress bus, which passes through every partition with one register stage in
each.

At the top the ingress buffer links each line to its client queue as it is
written. The port's nominator offers its best client for one packet at a time.
The slot scheduler holds the nomination until the packet's last line and
fetches lines into the port's repacker by the slot that each line serves. The repacker
drops pad blocks and hands out four blocks per slot in calendar order, and the
two MTN transmitters send one lane word per slot with a marker every period.

The receive side captures each lane on its own recovered clock, writes it into
a deskew buffer, and aligns both lanes on their markers. Reassembly splits the
slot words into port streams, gathers blocks into lines per client and writes
them into the egress buffer. A packet is queued to its port in the lane word
after its start. The egress reader sends lines westwards on the egress bus against the
port's credits, and the port decodes them into client words and regenerates
the inter-packet gap on ``tx_clk``.

Rates
-----

===================================  ==============================================
Item                                 Figure
===================================  ==============================================
Client word                          72 bits at 390.625 MHz, 25 Gb/s, 0.326 words a
                                     core cycle
Lane word                            264 bits at 390.625 MHz, 103.125 Gb/s of blocks,
                                     0.3255 words a core cycle a lane
Slot                                 one lane word in 20, 5 Gb/s
Marker period                        1 + 819 x 20 = 16,381 lane words, 61 ppm
Bursts into reassembly               0.651 a core cycle, both lanes
Ingress lines                        up to 0.78 a core cycle for all ports, one at most
Ingress bank accesses                0.39 a cycle for each of 4 banks
Egress link macro accesses           0.74 a cycle for each of 2 banks
===================================  ==============================================

A frame of L octets takes L/8 + 2 blocks on the lane against (L + 20)/8 client
words at the port. The lane carries frames only, so the stored stream lies at
least 416 ppm below five slots (at 9,600 octets). That margin covers the marker
(61 ppm) and 200 ppm of clock offset between the far client and the transmit
clock. The transmit side rebuilds the gap from a deficit idle count, and a gap
that can only be 4 or 12 octets (a terminate in lane 4) may lose a whole idle
word above the fill threshold, so it too absorbs 200 ppm.

Units
-----

Partition ``mtna_port`` (one client port, sizing parameter ``CLIENTS``)

==================  ==============  ===============================================
Unit                Clock           Job
==================  ==============  ===============================================
rx buffer           port_rx_clk,    asynchronous FIFO with Gray pointers; whole idle
                    core_clk        words are not written
fcs                 core_clk        CRC-32, with the start word and terminate
                                    checks; a bad frame ends in an error line or is
                                    dropped before its first line leaves
encoder             core_clk        64b/66b blocks, client index in the start block,
                                    four blocks a line
classifier          core_clk        ``CLIENTS`` entries of VLAN ID and mask, first
                                    match wins, no match is dropped
policer             core_clk        two-rate three-colour meter a client; red is
                                    dropped
wfq                 core_clk        finish tag a client, least eligible tag is
                                    nominated once a packet
tx decoder          core_clk        blocks back to client words
tx buffer           core_clk,       asynchronous FIFO; two lines before a frame
                    tx_clk          starts, or one in for four words behind a
                                    frame; deficit idle count
bus stops           core_clk        one register stage on each bus
config              core_clk        port registers over the buses
==================  ==============  ===============================================

Top ``mtna_top``

==================  ==============  ===============================================
Unit                Clock           Job
==================  ==============  ===============================================
ingress buffer      core_clk        1,024 lines in 4 banks, linked per client, free
                                    lines in flops
queue descriptors   core_clk        head, tail and packet count a client in a
                                    128x64 register file, with forwarding
slot scheduler      core_clk        nominations, line fetch by earliest deadline
repackers (8)       core_clk        four blocks a slot in calendar order
calendar            core_clk        slot tables, markers, table check and switch
mtn tx (2)          core_clk,       lane word FIFO to tx_clk, restart at a marker
                    tx_clk
mtn rx (2)          mtn_rx_clk      capture, marker detection, deskew buffer write
deskew              core_clk        marker alignment of both lanes, receive tables
reassembly          core_clk        contexts a client in a 128x64 register file,
                                    open client a port, line staging
egress buffer       core_clk        512 lines in 2 banks, 64 lines of quota a port
egress reader       core_clk        lines to ports against 8 credits a port
apb                 apb_clk,        APB4 slave, request and acknowledge crossing,
                    core_clk        configuration master
==================  ==============  ===============================================

Hard loops
----------

These loops must close at the slow corner in the cycles given, since the
traffic allows no stall inside them.

- Reassembly context: the registered read of the 128x64 register file (218 ps,
  240 ps with the 10% derate of a typical-only view), the compare against the
  update in flight, the update and the write-back in one cycle, because bursts
  of one client arrive back to back.
- Nomination: from the grant of a packet's last line to the port's next
  nomination at the scheduler in at most 10 cycles for every port: one
  partition output register, two wire stages, two scheduler cycles, two wire
  stages back and three cycles of tag update and least-tag select over 16 tags.
- Queue descriptors: read, update and write with forwarding, for enqueue and
  dequeue of one client in adjacent cycles.
- Free lines: one allocation a cycle a bank from free maps in flops.

Slot scheduler and repackers
----------------------------

The scheduler fetches at most one line a cycle out of the four single-port
banks of the ingress buffer. A port has at most one fetch under way, since the
address of its next line comes back with the line, and at most three fetched
lines that its repacker has not yet emptied. A fetch takes four cycles from the
pick to the line at the repacker.

A fetched line serves the first slot word that the blocks already held by the
repacker, in its slot word and line store, cannot fill. A packet's first line
is not counted while it waits for its second, since the line being fetched is
then the one that it waits for. Each repacker reports how many upcoming slot
words the counted blocks fill, up to two (a third line held can put a fetch one
slot spacing ahead of the word it serves), and the scheduler ranks the eligible
ports by a registered deadline: the distance to the port's next slot plus 7
for each such word. Within one table two slots of a port lie at least 7 places
apart in calendar order. A line that opens a packet (the packet's first or
second line) ranks 7 places, one slot spacing, later than its deadline. At
equal rank a continuing line goes first, and then the lower port. The count
behind the deadline is two cycles old and the distance one, so the deadline
can be up to 2 places later than the slot that the line serves. A line picked at a deadline
of 7 or more is still in time, since it can be taken five cycles after its
pick. Across a table switch two slots of a port can come closer than 7 places,
which does no harm because a slot word is complete within two cycles of a
take.

The bias reflects what a late line costs. A line that continues a packet
whose blocks are already going out leaves idle blocks inside the packet, which
the far end closes in error. A packet's first or second line that comes late
only delays the packet's start, so its port sends idle blocks between packets.
No opening line is picked ahead of a continuing line whose deadline is 7 or
less. Ranking every continuing line ahead of every opening line would keep more
slack for the continuing lines, but the next packet's first lines would then
often miss the word of the terminate, and each such boundary costs up to three
blocks of slot capacity.

Line writes cannot wait. The buffer looks up the tail of each arriving line's
queue as the line enters, so the bank of every write is known a cycle ahead,
and a port whose next line lies in that bank is not picked in that cycle.
Fetches are therefore never refused, and the fetch port serves another port
instead.

A packet's first line moves into the slot word once the packet's second line
is held or has gone to the banks, or at once when it is the packet's last
line. Where the second line's fetch goes out in the cycle in which the
previous packet's last line leaves the store, the first line waits one cycle
more, in which the second line arrives. A line that has gone to the banks
reaches the repacker two cycles later and moves within two more, while a
port's slots are at least seven cycles apart, so the second line is in before
the word after the first line is built.
Between packets, the nomination loop, the head read and two fetches take
at least 18 cycles from the return of a packet's last line until the next
packet's first line may move. A slot word that is sent before then ends in idle
blocks after the terminate, which costs slot capacity but never opens a gap
inside a packet. An 88-octet frame leaves only half a block of its slots'
capacity to spare, so such a loss at many boundaries builds a backlog. The
repacker therefore holds three lines. A packet's last line can then be fetched
while two lines are still held, a slot word earlier than its own blocks need,
and the loop runs while those lines go out.

Reassembly
----------

Reassembly takes one burst (a slot word of one port) a cycle. Each port has one
open packet, its client, up to three staged blocks, its tail line and its line
count. A burst writes at most two lines, one in each bank. The blocks ahead of
the first block other than data continue the open packet. A terminate ends it,
and any other block closes it with an error block in that place. A realignment
closes every open packet at the port's next operation, which may be a cycle
without a burst.

The last start of a burst opens the port's packet when only data follows it.
On a port with five slots every other packet that starts in the burst is
closed there and never written. On a port with fewer than five slots each such
packet is sent as one line that ends in an error block:

- its line takes a write slot that the open packet's lines leave free, and is
  handed over behind that packet's lines, or alone when no packet was open;
- a packet of the last start that finds no slot is opened with its blocks
  staged and closed at the port's next operation.

One burst hands over at most two such lines, and one when a packet was open.
A packet left over after that is dropped and counted in CLOSED_PACKETS. This
takes four starts in one burst, three after an open packet, or two after an
open packet that needs both write slots.
A packet closed in the burst after its start is written on a slow port even if
its start filled no line.

The port of an operation is the burst's or, in a cycle without one, a port
with a close waiting, and is picked a cycle ahead so that it comes from flops.
Everything that depends on the burst alone (the first block other than data,
the starts and their closers, the line sums for each number of held blocks and
the dropped blocks) is decoded in the stage before. The lines, the write slots
and what stays open are formed for every port from its own state and selected
at the end, so the port's own registers never wait for the select.

The context of a client holds the packet's first line, its line count and
whether it has been queued. A packet on a port with five slots is queued at
its first update, in the burst after its start burst, with the lines that are
in by then, so that a packet which follows another directly on the lane reaches
the transmit buffer a slot word after the lines ahead of it rather than two. A
packet closed by that update, or by its start burst, is freed. A slow port queues at
the end, and hands a packet closed earlier over whole, except after a
realignment. The queue test reads the old count and the burst's line number
directly, so the context loop keeps its length.

Each port may hold 63 lines besides its tail line (the quota of 64). An open
packet keeps one line back for its close, so with 62 lines held a packet that
fills a line is closed in that line, whose fourth block becomes the error
block. A frame of 63 lines is therefore stored whole and one that needs a 64th
line is closed in its 63rd. The blocks of that burst after the error block lie
outside any packet and are counted in DROPPED_BLOCKS.

A start is judged by the lines that its burst writes, with the lines held
before the burst:

=============  ==========================================================
Lines held     Start taken
=============  ==========================================================
61 or fewer    always
62             unless it is written as a line of its own behind an open
               packet, or the burst holds a short packet of a slow port
63             never
=============  ==========================================================

A start may thus fill the quota, and so may the first line of a packet that
follows only lines already handed to the reader, when the packet goes on
after it. The lines of those earlier packets are released, so the packet's
close line always finds room in the end. On a slow port the frame ahead is
stored and leaves at the client's rate, faster than the lane brings the next
frame's lines, so a frame that follows a stored frame of 63 lines needs one
line released by its first slot word and two by its second. With the quota
full at an operation, a packet with staged blocks alone is dropped whole, and
a packet with lines written writes nothing, drops the burst and is closed in
error at the first operation after a line is released. Both count in
CLOSED_PACKETS, and the dropped blocks in DROPPED_BLOCKS.

Because a chain alternates banks, 64 lines are 32 of each bank, and eight
ports at their quota fill both 256-line banks exactly, so an allocation always
finds a row.

The reader frees a line in the cycle of its read, and the line goes back to
its port's quota in the same cycle. The read has then taken the row's data and
link word from the macro, and a row allocated in the next cycle is written no
sooner than the cycle after that. A freed row normally returns to the free map,
whose registered group summary shows it two cycles later. Where the bank's map
shows no row, the freed row goes straight into the bank's two prefetched rows
instead, in the place left empty or in the one that the cycle's allocation
frees. A row counted back in the quota can therefore be allocated from the
next cycle on, whatever EGRESS_FREE reads.

This matters after a table switch, where the marker word alone separates a
one-slot port's slot at position 19 from its slot at position 0, so its next
slot word comes 5 or 6 cycles after the word that ends a stored frame. The
stored frame's first line must be read by then. The reader ranks a port at its
full quota first, and among those a port whose lines were handed over in the
last three cycles, since a stored frame handed over last has had the least
time before its port's next slot word. A close operation without a burst waits
while a ready port at its full quota has its next line in the bank that the
close line would take, so that closes of ports held at a full quota do not
keep that bank busy in those cycles.

Egress reader
-------------

The reader sends at most one line a cycle out of the two single-port banks of
the egress buffer. It works in three stages: select, read and return. Writes
from reassembly always have their bank, so the select must know which banks
the writes of the next cycle take. Every line written takes its successor from
the other bank, so those banks are the current allocations crossed over. The
read address and read enable are registered at the end of the select, so the
SRAM address passes only the buffer's write mux after the flops.

The select ranks the ready ports at their full quota first, among them those
with a hand-over in the last three cycles, and then by free credit, most first, which puts first the ports with the fewest lines on their
way to the transmit buffer. Ties go
round robin from the last port served. The best port of each bank and the best
port overall are found from flops, and the late bank information only chooses
between the two bank winners:

- both banks free: the best port overall
- one bank written: the best port of the other bank
- both banks written: no read

A port whose line returns can be selected again in the same cycle, because its
next line lies in the other bank, and lines handed over by reassembly can be
selected in the cycle they arrive. So a port still sends a line every second
cycle at most, and a handed-over line still reaches the egress bus register
three cycles later when no other port competes. The line and credit counts are
taken in the read stage, and the skip bit of a first line is looked up there
too, so that the credit refund in the return stage starts from a flop.

Throughput figures
------------------

The throughput goal of 200 Gb/s each way is measured with every port at line
rate and back-to-back frames. Ingress is counted at the client receive pins and
egress at the client transmit pins. A word is carried when it belongs to a
whole frame or is one of the first two idle words after one, which is the most
that a 12-octet gap takes. The window opens after 4 us of traffic and lasts
about 12 us.

The window is counted in whole words of each port's own clock. Each port's
carried bits are divided by the span of the words that the window holds at
that port, which is their number times the port's word period, and the eight
ports are summed. A design that carries every word then reads eight times the
client rate at its clock offset, 200.01 Gb/s at +50 ppm.

A window of fixed length must not be used, because it cuts a word. At
+50 ppm, 12 us hold 4,687.7 transmit words, so a port gives 4,687 or 4,688
of them depending on the phase of the window, and the eight ports together
move by 0.043 Gb/s. That step is four times the 0.01 Gb/s that the clock
offset leaves above 200 Gb/s, so a design that carries every word could read
199.98 Gb/s.

Memories
--------

All macros sit at the top behind wrappers. Each has only a typical view, so a
10% derate applies, and every figure that depends on one is an estimate.

==================  =====================  =====  ===================================
Use                 Macro                  Count  Organisation
==================  =====================  =====  ===================================
Ingress data        fakeram_256x128        8      4 banks of 256 lines, two a bank
Ingress links       fakeram7_256x32        4      next line, sync bits, count, end,
                                                  error
Egress data         fakeram_256x64         8      2 banks of 256 lines, four a bank
Egress links        fakeram7_256x32        2      one a bank
Queue descriptors   fakeregfile_128x64     1      one word a client
Reassembly          fakeregfile_128x64     1      one word a client
Deskew              fakeregfile_32x46      12     six a lane, 32 words of 276 bits
==================  =====================  =====  ===================================

The kit ships the register files with models of the wrong ports, so the
project keeps its own models of all five macros for simulation.

Clocks and modes
----------------

=====================  =========  =========================  ====================
Clock                  Period     Reaches                    Tree (insertion, skew)
=====================  =========  =========================  ====================
core_clk               833 ps     top and all partitions     650 ps, 120 ps
port0_rx_clk .. 7      2,559.7    its partition              650 ps, 120 ps
mtn0_rx_clk, mtn1      2,559.7    top                        380 ps, 60 ps
tx_clk                 2,560      top and all partitions     650 ps, 120 ps
apb_clk                10,000     top                        380 ps, 60 ps
test_clk (shift)       10,000     every root, through a mux  none
=====================  =========  =========================  ====================

All functional clocks are asynchronous to each other. A clock mux at every root
selects ``test_clk`` when ``test_mode`` is 1: at the top beside the pins of
``core_clk``, ``tx_clk``, the MTN clocks and ``apb_clk``, and inside each
partition beside its ``port_rx_clk`` pin. The two modes are ``func`` and
``shift`` (``test_mode`` and ``scan_en`` at 1, every register on ``test_clk``
at 100 MHz).

Every crossing is a Gray pointer or a request and acknowledge: eight receive
and eight transmit buffers, two lane transmit buffers, two deskew buffers and
the APB crossing. Each Gray bus is bounded by a maximum delay of 700 ps. A pointer
register stands in a small placement region with its synchronizer's first
stages, so that every bit has a short wire of the same kind and the bit-to-bit
spread stays within 150 ps at both corners. A lane's write pointer stays among
its lane clock's registers at the east edge instead, and both stages of its
synchronizer share a region of their own beside the deskew logic that reads
them, so that the wire between the two stages stays short. The repair stage
pads the early bits of any Gray bus beside their first stage until the bits'
delays lie within 100 ps of each other at both corners.

Resets
------

Each clock domain has its own active-low reset input, asserted asynchronously
and released through a synchronizer in its domain. Functional registers use a
synchronous reset, because the kit's scan flops have no asynchronous one. A
partition synchronizes its own ``core_rst_n``, ``tx_rst_n`` and
``port_rx_rst_n``, so no reset net of the top is timed into a partition. The
top sends nothing to the ports for 16 cycles after its core reset ends, which
covers the one-cycle difference between the levels' releases.

The release from a reset pin to the clear pins of its synchronizer is held to
the crossing bound of 700 ps, and for a partition's resets the two levels share
it: the top bounds the wire from its pin to the partition pins at 400 ps, and
the partition's own path from its reset pins measures up to 262 ps at the slow
corner (run ``partition_closure``). The partition's constraints still bound that
path at 700 ps on their own, so the split holds by the measured figure, not by
a constraint of the partition.

Every asynchronous FIFO passes each side's reset, synchronized, to the other
side. Either reset empties both pointers together, and the reader takes it as
a frame abort. The minimum length of every reset is 200 ns, which is 20 cycles
of ``apb_clk``, the slowest clock: it covers the three-stage release, the
two-stage crossing of the other side and the clearing of each handshake.

Floorplan
---------

The outline is a strip of about 4.5:1, with the client PHY column to the north
and the OAM engine, which owns APB, to the south.

- North edge: client pins in port order, west to east, with partitions P0 to
  P7 in one row behind them. Partitions are nearly abutted, with channels of 0
  to 4 um and never more than 12 um.
- The two buses pass through every partition on M4 and M6 with one register
  stage each, so the top needs no wide east-west channel. Pins on facing edges
  of neighbours line up, because the copies are identical and not mirrored.
- South control band, 8.64 um (32 rows) high: nomination, grant and credit
  wires with their two repeater stages, the ``core_clk`` and ``tx_clk`` trunks,
  resets, scan and ``test_clk``. Placement may fill at most 10% of it, so that
  east-block logic does not spread under the partitions and fill its few
  horizontal tracks.
- A 2.16 um channel west of P0 holds the ties of P0's unused west inputs.
- East block, full height, from the west: a 22 um landing area where both
  buses meet P7 with the logic that takes and gives their lines, the ingress
  data macros in back-to-back pairs above the egress data macros, the link
  macros and register files in four columns, and a 25 um strip at the east
  edge for the lane logic, so that the lane buses end before the columns.
  Every macro pin edge faces a logic channel of 6.5 um. Macros are not
  rotated.
- The partition origins and every macro sit on a 2.16 um grid in y, where
  rows (0.27 um) meet the M4 and M6 tracks (0.048 and 0.064 um), so that block
  and macro pins lie on the top's tracks.
- Client pins stand straight above the partition pins that they reach. Each
  client data, control and reset port has a buffer of its own between the
  pin and the partition, in the second of the four rows of the 1.08 um gap
  between the partitions and the north edge, each as near its pin as the row
  allows. That row runs on into the east block's row at the same height.
  Global placement may fill only 5% of it over the partitions beside the
  buffers, so that the east block's logic does not spread along it. The
  lowest gap row stays empty because its rail lies on the partitions' own edge
  rail, and the two upper ones because their shared VDD rail lies under the
  client pins, which leave room for few supply vias. The partitions' scan pins get top pins straight under
  them.
  The client budget of 40% of the period is judged at the top's pins, where
  the client is, and the partition closes its client ports against the same
  40% at its own pins. The top's buffer and its wire take about 20 to 25 ps of
  an input and 10 to 20 ps of an output at the slow corner, where the
  partition's client paths keep 1,083 ps (inputs) and 943 ps (outputs) of
  setup slack (run ``partition_release``), and hold only gains from them.
- East edge: the MTN lanes. South edge: APB below the east block, and the
  roots of ``core_clk``, ``tx_clk`` and ``test_clk`` at mid-strip.
- Layers: partitions M1 to M6 with pins on M5 (north and south) and M4 and M6
  (west and east); the top's M7 runs north to south only; M8 and M9 carry power.

Outline derivation
~~~~~~~~~~~~~~~~~~

Top utilization is (top standard-cell area + SRAM area) / (core area -
partition footprints). Starting utilization is measured at the floorplan,
after the scan swap and before placement adds buffers, and tap cells are not
counted. The strip is held at 4.5:1, so the height is the free value. Because
the partition footprints sum to 8 x (partition area / 0.68) whatever their
shape, the core area must be

  8 x A(partition) / 0.68 + (A(top) + A(SRAM)) / 0.62 = 4.5 x H x H

We derived it from these measured areas:

======================================== ============
Figure                                   Value
======================================== ============
Partition cells after the scan swap      6,582 um2
Top cells after the scan swap            12,835 um2
SRAMs (36 macros)                        20,748 um2
Partition footprints at 68%              77,439 um2
Top free area at 62%                     54,166 um2
Core height H                            171.0 um
======================================== ============

The control band takes 8.64 um (32 rows) and the client wires above the
partitions 1.08 um, so the partitions are 600 rows (162.00 um) high. The
band was first 8.10 um, which put the partitions' M4 and M6 pins between the
top's tracks. A
partition is 60.05 um wide, its area at 68% rounded up to the 0.432 um step
that keeps sites and M5 tracks aligned in every copy. The resulting outline:

======================================== ==================
Figure                                   Value
======================================== ==================
Partition core                           60.05 x 162.00 um
Partition starting utilization           67.7%
Top core                                 772.85 x 171.72 um
Partition row (8 partitions and 8        497.66 um
channels of 2.16 um)
East block width                         273.02 um
East block macro packing                 234.7 um
Top starting utilization                 61.5%
======================================== ==================

The partitions are therefore taller and narrower than the plan's 52 x 141 um.
The east block is wider than its packing needs, and the rest is logic area.
Every SRAM has a 1 um keep-out ring. The floorplan check fails when starting
utilization drifts more than one point from either target, and the height must
then be derived again.

Clock trees
-----------

``core_clk`` and ``tx_clk`` each have a designed trunk at the top, from the
root mux at mid-strip to every partition's clock pin. It is a balanced binary
tree along the control band: one buffer a node at the middle of the partition
pins below it, repeaters every 60 um on the longer edges, and a driver under
each pin. Sibling edges have the same length, so every pin sees the same
buffers and nearly the same wire. The top's own registers get a tree of their
own from the same root mux, and delay buffers between the mux and that tree
bring the mean latency of the top's registers to the partition pins' latency
plus the partitions' own insertion. SRAM clock pins join the register tree:
each gets a buffer of its own beside the nearest leaf buffer of its clock.
The client clocks run from their north pins straight into the partitions,
which build their own trees.

``test_clk`` enters beside the core and transmit root muxes, which stand at
the pins of their clocks and take it on a plain wire. The partitions'
``test_clk`` pins and the root muxes of the two lane clocks and ``apb_clk``
get a trunk of their own, built like the
functional ones along the band. In shift mode every domain then sees the test
clock near the core clock's latency. Left to the electrical repair, the wire
to the lane muxes became a chain of small buffers that arrived 700 ps after the
core mux, and the removal checks of the lane resets failed by 253 ps. The core
trunk brings the test clock to each partition's ``core_clk`` pin through the
root mux, which the test trunk does not pass, so a partition's ``test_clk`` pin
takes delay buffers in front of it until it is within half a buffer of its
``core_clk`` pin at the slow corner; a buffer that overshoots is taken out
again.

The skew limit of 120 ps is shared as 40 ps of trunk mismatch at the partition
pins, 50 ps inside a partition and 30 ps between the top's own sinks and the
partitions' registers. The partition's insertion is held near 200 ps, and the
top's delay buffers are set to the insertion that the routed partition
measures (190 ps for ``core_clk``, 103 ps for ``tx_clk``), not to the target.
Clock gates inferred by synthesis sit on the register tree and are balanced
with it.

With the routed levels, timed flat at the slow corner, ``core_clk`` reaches
its 90,231 sinks between 451 and 587 ps with a skew of 59 ps, and ``tx_clk``
between 356 and 463 ps with 46 ps (``make clock_tree``, run ``top_routing``).

Every pin of a clock tree (buffers, clock gates, root muxes and the clock pins
of registers and SRAMs) is held to a slew of 60 ps, in both modes and at both
corners, with ``set_max_transition -clock_path`` in each SDC. At the slow
corner the partition's most common flop (SDFHx1, RVT) has a clock-to-Q delay
of 84 ps at a clock slew of 20 ps, 91 ps at 40 ps and 102 ps at 80 ps. Its
hold requirement grows from 3 to 9 and 20 ps over the same steps, and its
setup requirement falls from 36 to 27 and 21 ps. A flop's timing therefore
moves by about 0.3 ps for each ps of clock slew. The timing checks see this,
but the insertion and skew figures above stop at the clock pin and do not.
The sinks of the routed partition see 13 to 39 ps at the slow corner (23 ps at
the median), and ``core_clk`` uses 107 ps of its 120 ps skew limit across the
levels (run ``top_final``). A sink at 60 ps launches about 15 ps later than the
sharpest sink, close to the 13 ps that the skew limit leaves. The limit is 7%
of the 833 ps period, where the library's data limit of 320 ps would add some
50 ps to every clock-to-Q delay.

In run ``top_final`` the partition's ``test_clk`` wire, 88 um unbuffered from
the pin to the root mux, reached 85.6 ps, and the top's ``core_clk`` register
tree 79.0 ps on 49 pins. The partition's ``test_clk`` now starts at a clock
buffer at its pin, and the repair stage puts a second one halfway along the
wire to the root mux where the mux sees more than 55 ps (109 um, 76.6 ps in
run ``partition_s17a``, 30.1 ps with the repeater in run ``partition_s18a``).
At the top each root mux that drives both a tree and a
trunk drives one strong buffer beside it, clock edges over 100 um get
repeaters, and tree cells are sized up where their loads see more than 50 ps
at the tree stage's estimate and 55 ps on the routed extraction. Where a tree
buffer among several loads of one driver is over the limit, the repair stage
moves it halfway towards the driver instead, since a new buffer would add a
stage to the tree. The top's own registers are ``core_clk``'s latest sinks,
so the repair stage makes every tree buffer below BUFx12f on the path to a
register later than 640 ps at the slow corner a BUFx12f. In runs
``partition_release`` and ``top_release`` every clock meets the limit at both
corners and in both modes, at worst 49.1 ps in the partition and 55.6 ps at
the top (``make clock_slew``). The deeper trees cost insertion: ``core_clk``
reaches the top's own registers at up to 660.5 ps, 10.5 ps over its target.

Power
-----

Partitions have M1 rails and M5 and M6 straps, with their supply pins on M6.
The top adds M7 to M9, with M8 and M9 for power only. Its M7, M8 and M9
straps come in pairs every 10.8 um, so that no point of the top lies more than
about 5 um from an M9 strap of each net. Where an M7 pair falls on a macro's
halo it is cut there, so a logic channel wider than the pitch between two macro
columns gets a pair of its own in the middle, and the channel east of the last
column a pair at the column's halo. Each SRAM has straps on
M5 to M7 over it at a 5.4 um pitch, and each register file at 1.8 um on M5 and 2.7 um on M6 and M7,
since a register file is only 6.08 um wide. The static IR drop of 2%
a rail is shared as 0.5% inside a partition and 1.5% at the top, since the
drops add. For IR analysis the SRAMs draw 4 mW (256x128), 2.5 mW (256x64),
1.5 mW (256x32), 2 mW (128x64) and 1 mW (32x46). SLVT cells are limited to
28% of all cells.

Size
----

The plan gave each partition and the top's own logic about 35,000 cells at
``CLIENTS`` = 16, against a locked ceiling of 70,000 each. The first synthesis
of the partition at the slow corner gave these counts:

=========  ======  =========
CLIENTS    Cells   Registers
=========  ======  =========
16         44,516  12,522
10         39,688  11,448
8          37,878  11,090
6          36,475  10,732
=========  ======  =========

A client costs about 800 cells (its classifier entry, policer buckets and
rates, finish tag and registers). The rest is set by the line width: the
receive buffer, the transmit buffer, two bus stages of 280 bits and the line
staging. ``CLIENTS`` is therefore set to 6, the nearest to 35,000 that the range
allows. The top's own logic came to about 94,000 cells in its first synthesis,
against the plan's 35,000, because every line-wide store (two lane transmit
buffers, eight repackers, reassembly staging, the bus registers) holds 264-bit
words. Clock gating of enabled registers, which synthesis infers, brings the
partition to 35,370 cells and the top's own logic to about 67,000. The README
keeps the current counts with the run that made them.

Scan
----

Every functional register is a scan flop on its domain's clock. With 11,248
scan flops in a partition and about 21,800 at the top, chains of at most 2,000
flops need at least six and eleven chains. The chains are 1,406 flops long in
the partition and at most 1,368 at the top. We use eight chains in each
partition and sixteen at the top, stitched by location after a first global
placement, in bands of 10 um. At the top the registers within the partitions'
x span (the control band and the north gap) are ordered apart from the east
block's, so that no chain runs between the band and the east block, and the
top's own chains join their scan pins only after the second global placement.
Chain ends stand anywhere on the strip, and with their pins attached,
placement drew them and the logic behind them from the east block towards the
scan pins at mid-strip. A chain crosses a clock domain only through a lockup
latch and never ends on the first stage of a synchronizer. Clock gates take ``scan_en``
on their test enable, so every register shifts in ``shift``.

In ``shift`` a partition's chain heads and reset synchronizers are driven
across the boundary, from the end of another chain segment or from a reset
pin, which the top clocks on its own ``test_clk`` trunk. That trunk may reach
the driver up to 20 ps before the partition's clock pins see the test clock,
so the partition's shift constraints let its ``scan_in`` and reset inputs
arrive 20 ps before its mean clock arrival, and hold is repaired against that.
The top meets the window when flat timing across both levels passes in
``shift`` at both corners. The port budgets count from the register nearest
the mean clock arrival, which flat timing chooses among the partitions'
registers too, so the top's repair stage ends with a pass that times both
levels flat in ``shift`` and pads, on the top's side, every output and every
path into a partition with less than 5 ps of hold. The client port buffers
fill the north gap row to about 76%, which leaves room for few pads there, so
a port buffer whose output misses hold in ``shift`` first becomes the hold
cell of its threshold (``HB1xp67``, slower and narrower than the BUFx2), and
only an output that still misses takes pads. The scan flops' Liberty checks ``D`` only while
``SE`` is 0, and repeats those checks without the condition. Our flat timing
check keeps only the conditional checks in ``shift``, where ``SE`` is held at 1
and ``D`` is not captured.
