Stuttgart-MTNA interface
========================

This note gives what is seen at the ports and registers of ``mtna_top``, and the
contract between the top and the eight copies of ``mtna_port``. It is written to
verify from. Sizes come from ``rtl/mtna_pkg.sv``.

Formats
-------

Client word
  Every cycle of a client clock carries one word of 64 data bits and 8 control
  bits, in the usual 64-bit media-independent form. Octet ``i`` is
  ``data[8*i+7:8*i]`` with ``ctrl[i]`` set for a control character, and octet 0
  comes first in time. Control characters are idle (0x07), start (0xFB, in
  octet 0 only), terminate (0xFD) and error (0xFE). A frame is a start word
  (0xFB followed by six 0x55 octets and 0xD5), the frame octets from the
  destination address to the frame check sequence, and a terminate character.
  A start word with anything else in octets 1 to 7, a control character
  included, starts an errored frame, which is dropped and counted in
  RX_FCS_ERRORS. A start word also ends a frame still open, which then has a
  bad terminate.

Block
  One 66-bit block stands for one client word. Bits ``[1:0]`` are the sync
  header, with the value 2'b10 on a data block and 2'b01 on a control block,
  and bits ``[65:2]`` the payload, whose octet 0 is the block type of a control
  block. Bit 0 of a block is sent first on a lane, so the headers go out as
  IEEE 802.3 Clause 49 sends them (0 then 1 for data). Block types follow IEEE 802.3
  Clause 49: 0x1E (all control: idle 0x00 or error 0x1E in each 7-bit code),
  0x78 (start in lane 0), 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
  (terminate after 0 to 7 data octets), and 0x4B (ordered set, used only for
  the lane marker). Any other header or type is an error block.

Client index
  The encoder writes the client index into octet 1 of the start block, where the
  first preamble octet stood. The transmit decoder writes 0x55 back. The
  receiver takes a start block whose index is at or above ``CLIENTS`` as an
  error block, so its packet is dropped and counted in DROPPED_BLOCKS. Both ends
  of a link must therefore be built with the same ``CLIENTS``.

Line
  A line is four blocks, block ``k`` in bits ``[66*k+65:66*k]``, with a count of
  1 to 4 valid blocks from block 0 up. Only the last line of a packet may hold
  fewer than four. Blocks past the count are pad and are never sent on a lane.

Lane word
  One lane word is four blocks (264 bits) at 390.625 MHz, block 0 in bits
  ``[65:0]``.

MTN lanes
---------

Calendar
  Each lane has 20 slots a round, lane 0 slots 0 to 19 and lane 1 slots 20 to
  39, so slot ``s`` sits at calendar position ``s mod 20``. A slot carries one
  lane word. Calendar order is position by position, lane 0 before lane 1 at
  equal position.

Marker
  Both lanes send a marker word at the same word index, then ``MARKER_ROUNDS``
  whole rounds (register, default 819), so one period is 16,381 words. The
  marker word has block 0 as an ordered set with octet 1 = 0x4D, octet 2 bit 0 =
  the table copy in use from this marker on, and octet 3 = the lane number;
  blocks 1 to 3 are idle blocks. The word after a marker is calendar position 0.
  A lane pair loses alignment when a marker is missing or corrupted on either
  lane where one is due, or when a marker comes where none is due. Invalid
  words between markers close the packets that they hit but lose no alignment.

Slot table
  40 entries of owner port (3 bits) and enable, in two copies at each end,
  active and standby. A disabled slot carries an idle word (four idle blocks).
  The transmitter changes to its standby copy at a marker when a switch has been
  requested and the copy passed its check, and writes the copy's number into
  that marker. The receiver uses, from each marker on, the receive copy that the
  marker names. That copy must equal the far end's transmit copy, which passed
  its check there, since the receiver checks nothing. A table passes its check
  when every port has at most five enabled slots and any two enabled slots of
  one port lie at least four calendar
  positions apart, counted round the 20 positions. The reset table gives slot
  ``s`` to port ``s mod 8``, enabled, in both copies at both ends.

Port stream
  The slots of one port carry one continuous block stream, in calendar order.
  A port changes client only at a packet boundary. Idle blocks may stand only
  between packets, to fill a slot word after a terminate block, and the
  receiver drops them. A start block may follow a terminate block directly.

Restart
  After a reset that empties a lane transmit buffer (core or tx_clk), both lanes
  send words with the invalid sync header ``00`` until the first marker, and the
  calendar starts again at that marker.

Top ports
---------

===================  =========  ==============  ==============================
Prefix               Clock      Budget          Members
===================  =========  ==============  ==============================
``port<p>_rx_``      own        input 40%       clk, rst_n, data[63:0], ctrl[7:0]
``port<p>_tx_``      tx_clk     output 40%      data[63:0], ctrl[7:0]
``mtn<l>_rx_``       own        input 50%       clk, rst_n, data[263:0]
``mtn<l>_tx_``       tx_clk     output 50%      data[263:0]
``apb_``             apb_clk    5 ns each way   clk, rst_n, psel, penable, pwrite,
                                                paddr[15:0], pwdata[31:0],
                                                pstrb[3:0], pprot[2:0],
                                                prdata[31:0], pready, pslverr
(none)                                          core_clk, core_rst_n, tx_clk,
                                                tx_rst_n
test                 test_clk   shift only      test_clk, test_mode, scan_en,
                                                scan_in[79:0], scan_out[79:0]
===================  =========  ==============  ==============================

Scan chain ``k`` of the top is ``scan_in[k]`` to ``scan_out[k]`` for ``k`` 0 to
15. Chain ``c`` (0 to 7) of partition ``p`` is index ``16 + 8*p + c``. No chain
holds more than 2,000 flops. ``test_mode`` is 0
and ``scan_en`` is 0 in functional use.

Partition ports
---------------

Every copy has the same ports and no parameter; ``port_index`` is tied at the
top. All bus and control-band signals are on ``core_clk``.

Ingress bus (``ibus_in_`` from the west, ``ibus_out_`` to the east)
  valid, line[263:0], port[2:0], client[3:0], sop, eop, abort, count[2:0],
  rsp_valid, rsp_data[31:0], rsp_error. Each copy registers the whole bus once.
  A copy forwards every valid line and puts one of its own lines on the bus only
  in a cycle in which the incoming bus is empty. Port 0's ``ibus_in_`` is tied
  to zero, and port 7's ``ibus_out_`` feeds the ingress buffer.

Egress bus (``ebus_in_`` from the east, ``ebus_out_`` to the west)
  valid, line[263:0], port[2:0], sop, eop, error, count[2:0], req_valid,
  req_port[2:0], req_write, req_addr[7:0], req_data[31:0]. Each copy registers
  the bus once, takes off the lines and requests whose port field equals its
  ``port_index``, and forwards the rest.

Configuration
  A request on the egress bus addresses one 32-bit register of a port by word
  address. The port answers on the ingress bus with ``rsp_valid`` exactly once
  for each request, with read data (0 for a write) and ``rsp_error`` set for an
  address that it does not decode. The top keeps at most one request
  outstanding, so responses never meet.

Control band

  ==============  ==========  ===================================================
  Signal          Direction   Meaning
  ==============  ==========  ===================================================
  nom_valid       to top      pulse: the client in nom_client has a packet ready
  nom_client      to top      client of that packet
  grant_valid     from top    pulse: one line of the nominated packet was fetched
  grant_last      from top    with grant_valid: it was the packet's last line
  ing_credit      from top    pulse: one ingress line of this port was freed
  egr_credit      to top      pulse: one transmit buffer line was freed
  ==============  ==========  ===================================================

  A port has at most one nomination outstanding, from its ``nom_valid`` until
  the ``grant_last`` of that packet. From ``grant_last`` at its pin to the next
  ``nom_valid`` at its pin a port takes at most 4 cycles. A client is nominated once per packet,
  when its head packet is complete or has two lines in the ingress buffer.
  The top passes each signal through two register stages each way, the same for
  every port. The next nomination of a port reaches the scheduler 9 core
  cycles after the scheduler granted the last line of the previous one. At
  most 10 are allowed, but line rate with packets of 13 blocks (88-octet
  frames) needs 9 or fewer.
  A port starts with 128 - ``CLIENTS`` lines of ingress credit (122), since
  each client queue at the top keeps one empty line at its tail, and the top
  starts with 8 lines of egress credit for each port, both after
  ``core_rst_n``. ``INGRESS_FREE`` counts those tail lines as free.

Ingress lines
  A line of a port carries its client, sop on the first line and eop on the
  last. A port sends a line only while it holds credit, and keeps its last
  credit back for the line that ends a packet in error. A packet that cannot be
  completed, for a bad frame check sequence, a credit shortage or a receive
  buffer overflow, ends with a line whose last valid block is an error block,
  with eop and abort set. A frame whose first line has not left the port is
  dropped inside the port instead, and only counted. A red frame and a frame
  that matches no classifier entry are dropped before their first line.

Egress lines
  Lines reach a port in packet order, each against one egress credit. Each port
  has a quota of 64 egress lines, which includes the empty line that its chain
  keeps at its tail (so EGRESS_FREE reads 512 at rest). A packet is queued in
  the lane word after its start word, with the lines that are in by then, while
  its port has five enabled slots in the receive copy in use, and otherwise when
  it is complete. A packet already queued stays queued.
  A port with fewer than five slots receives lines slower than its client sends
  them, so its packets are stored until complete. Because the quota includes
  the tail line, a stored frame holds at most 63 lines (frames up to 2,000
  octets), and a longer one is closed in error when its 64th line comes, its
  63rd line ending in the error block. Reassembly closes a
  packet in error when a start, an idle block or an error block comes while it
  is open, and refuses a start that finds the quota full. A packet that
  follows lines already handed to the reader may fill the quota with its start
  or first line. If the quota is still full at its next lane word, it is
  dropped, or closed in error once a line is released, and counted in
  CLOSED_PACKETS. A packet that starts
  and ends within one lane word is shorter than any frame and is closed too. error is
  set on the last line of a packet that the top closed in error, and that line
  ends in an error block. A packet closed before it is queued is still sent on a
  port with fewer than five slots, unless a realignment closed it. A lane word
  writes at most two lines, and the packet of its last start may wait for the
  next word, so a word with more packets than that drops the rest, counted in
  CLOSED_PACKETS. This takes four starts in one word, three after a packet
  open from the word before, or two after one whose end needs both writes. On
  a port with five slots a packet closed before it is queued was closed in its
  start word or the word after, and its lines are freed unsent. The port returns one credit for each line that leaves its transmit
  buffer or is discarded from it, including lines that arrive while the buffer
  is being cleared by ``tx_rst_n``.

Client transmit
  The transmit buffer starts a frame that follows the previous one once it
  holds two lines of it, or the whole frame, or once the frame's first line has
  been in for four words. The frame may wait for that until two idle words
  have gone out after the previous frame. After an idle spell the buffer waits for four lines, or
  for eight words of a frame that is already whole, which covers the delivery
  jitter of the egress reader (up to about 17 ns).
  It never puts an idle word inside a frame. If it still runs empty inside a
  frame, it ends the frame with one error word and drops the rest. Between frames it
  keeps a deficit idle count that gives 12 octets of gap on average. While the
  buffer holds more than ``TX_FILL_THRESHOLD`` words it shortens the gap, and
  may remove a whole idle word after a terminate, so that the shortest gap is
  the terminate character and the rest of its word (at least one octet).
  ``TX_FILL_THRESHOLD`` must be at most 28 words. Above that the gap is never
  shortened before the egress quota fills, and a far client 200 ppm fast then
  has frames closed after about 3 ms. After ``tx_rst_n`` the buffer drops every
  line up to the next first line of a packet and returns a credit for each.

Registers
---------

APB4 with 32-bit data. ``paddr[1:0]`` and ``pprot`` are ignored. A write with
``pstrb`` other than 0xF, a write to a read-only register and an access to an
unmapped address complete with PSLVERR and change nothing. While ``core_rst_n``
is low, and until the core side has finished its own start-up, every access
completes in the next cycle with PSLVERR. The slave learns of ``core_rst_n``
through a two-stage synchronizer, so an access set up in the first
``apb_clk`` cycles after the fall still goes to the core side and completes
with PSLVERR one or two cycles later. Otherwise an access completes once the
core side has answered, in no fixed number of cycles. During ``apb_rst_n``
PREADY is low. The slave leaves reset up to three ``apb_clk`` cycles after the
pin is released; an access whose setup phase falls in that time is carried out
once the slave is out of reset.

Top registers (byte address)

  ========  ===================  ====  =========  ==========================================
  Address   Name                 Type  Reset      Fields
  ========  ===================  ====  =========  ==========================================
  0x0000    ID                   RO    4D544E41   identifier
  0x0004    STATUS               RO    -          0 init done, 1 lane 0 aligned, 2 lane 1
                                                  aligned, 3 lanes deskewed (set at the first
                                                  pair of markers that the lanes align on),
                                                  15:8 lane 1 skew
                                                  against lane 0 in lane words (signed,
                                                  positive when lane 1 is late)
  0x0008    MARKER_ROUNDS        RW    819        15:0 whole rounds between markers, at
                                                  least 3; line rate needs at least 232,
                                                  and below 232 a frame may be cut at its
                                                  client port
  0x000C    TABLE_SWITCH         RW    0          write 1 to bit 0 to check the transmit
                                                  standby copy and switch at the next marker.
                                                  Read: 0 pending, 1 rejected, 2 transmit
                                                  copy in use, 3 receive copy in use;
                                                  1 holds until the next request that is
                                                  not ignored
  0x0010    REALIGNMENTS         RO    0          every loss of alignment since
                                                  ``core_rst_n``, lane resets included
  0x0014    CLOSED_PACKETS       RO    0          packets closed in error by reassembly
  0x0018    DROPPED_BLOCKS       RO    0          blocks other than idle dropped by
                                                  reassembly outside packets
  0x001C    INGRESS_FREE         RO    1024       free ingress lines
  0x0020    EGRESS_FREE          RO    512        free egress lines
  0x0100    TX_STANDBY[0..39]    RW    default    2:0 owner port, 8 enable; the transmit copy
                                                  not in use
  0x0200    RX_STANDBY[0..39]    RW    default    the same for the receive copy not in use
  0x0300    TX_ACTIVE[0..39]     RO    default    the transmit copy in use
  0x0400    RX_ACTIVE[0..39]     RO    default    the receive copy in use
  ========  ===================  ====  =========  ==========================================

Port registers, at 0x1000 + 0x400 * port + offset

  ========  ===================  ====  =========  ==========================================
  Offset    Name                 Type  Reset      Fields
  ========  ===================  ====  =========  ==========================================
  0x000     PORT_CONTROL         RW    1          0 receive enable, 1 policer enable
  0x004     RX_FRAMES            RO    0          frames whose last line left without abort
  0x008     RX_FCS_ERRORS        RO    0          frames with a bad check sequence, a bad
                                                  terminate (the frame ends in an idle,
                                                  error or start character instead of a
                                                  terminate) or an error character
  0x00C     RX_CLASS_MISSES      RO    0          frames that matched no entry
  0x010     RX_RED_DROPS         RO    0          red frames dropped
  0x014     RX_ABORTS            RO    0          frames cut or dropped for credit, receive
                                                  buffer overflow or receive reset
  0x018     TX_FRAMES            RO    0          frames sent to the client
  0x01C     TX_ERRORS            RO    0          frames sent with an error character
                                                  (closed in error, cut or underrun)
  0x020     TX_FILL_THRESHOLD    RW    16         7:0 words in the transmit buffer above
                                                  which the gap is shortened, compared in
                                                  whole lines of four words
  0x040     CLASS[c]             RW    see note   11:0 VLAN ID, 23:12 mask, 31 valid
  0x080     WFQ_INCREMENT[c]     RW    256        15:0 finish tag charge per granted line
  0x100     CIR[c]               RW    FFFF       at 0x100 + 16c: 15:0 bytes per 1,024 cycles
  0x104     PIR[c]               RW    FFFF       15:0 bytes per 1,024 cycles
  0x108     CBS[c]               RW    FFFFF      19:0 bytes
  0x10C     PBS[c]               RW    FFFFF      19:0 bytes
  ========  ===================  ====  =========  ==========================================

Counters count up and wrap at 2^32, and only ``core_rst_n`` clears them.
A frame is counted once. One that matches no entry is counted only in
RX_CLASS_MISSES, and one cut for credit or by a receive reset only in
RX_ABORTS, whatever its check sequence. Characters after a terminate in its
own word are ignored.

Receive enable (PORT_CONTROL bit 0) is sampled at a start word. A frame that
starts while it is 0 is dropped and counted nowhere.

The policer colours a frame red when its peak bucket is at or below zero,
yellow when only its committed bucket is, and green otherwise. At the end of the
frame its length, from the destination address to the check sequence, is taken
from both buckets if it was green and from the peak bucket if it was yellow.
Every 1,024 cycles each client's buckets gain CIR and PIR bytes, up to CBS and
PBS, and both start full. A bucket above a newly written size is cut to it at
the next refill. While PORT_CONTROL bit 1 is 0 every frame passes and no bucket
is charged.

After reset CLASS[0] is valid with mask 0, so that every frame goes to client
0, and the other entries are invalid. A frame is tagged when its type is
0x8100, and an untagged frame has VLAN ID 0. The first valid entry in client
order whose VLAN ID matches under its mask (``(vid ^ entry) & mask == 0``)
gives the client. Registers of clients at or above ``CLIENTS`` are unmapped.

Each granted line adds WFQ_INCREMENT to its client's finish tag, and the port
nominates the ready client with the least tag. When a client becomes busy again, a
tag below the tag of the last nominated client is raised to it, so an idle
client restarts level with the busy ones.

Both ends of a link must hold the same ``MARKER_ROUNDS``, since the receiver
expects markers at its local value. At the transmitter a new value ends the
period in progress at the first round boundary at which its round count has
reached the new value. A write in service makes the receiver lose alignment
once (REALIGNMENTS counts it) and close the packets on their way. With 1 or 2
rounds a marker of one period can be paired with one of another, so the lanes
may read as deskewed while misaligned.

Where requests meet
-------------------

- A register write and a frame that uses the register: the frame sees the old
  or the new value, and the order is free. A classifier entry is read once, at
  the start of a frame, and a policer's rates when its buckets are filled.
- A table switch request while one is pending: ignored, and no error.
- A write to ``TX_STANDBY`` while a switch is pending completes with PSLVERR
  and changes nothing, so the copy that goes live is the one that was checked.
  A switch request that arrives in a marker's cycle takes the next marker.
- A write to ``RX_STANDBY`` in the cycle in which a marker changes the receive
  copy: the order is free, so software writes the receive standby copy only
  while no switch is under way.
- Bus fields other than valid carry meaning only while valid is high.
- Nomination, grant and credits on one port in one cycle: each takes effect,
  and credit counters add and subtract in the same cycle.
- Enqueue and dequeue of one client in adjacent cycles: the descriptor
  update forwards, so neither is lost.

Resets
------

Every reset input is active low, asserted asynchronously and released through a
synchronizer in its own domain. Each must be held for at least 200 ns, which
covers every synchronizer and handshake that it clears, at the slowest clock
(apb_clk, 20 cycles).

==================  ==================================================================
Reset               What it does alone
==================  ==================================================================
core_rst_n          Clears every core_clk register: buffers empty, credits back to their
                    start values, tables and registers to reset values. Every
                    asynchronous buffer with a core side empties on both sides. Client
                    and lane outputs show idle words, then invalid headers up to the
                    first marker. APB accesses complete with PSLVERR until init done.
port<p>_rx_rst_n    Empties port p's receive buffer on both sides. A frame that has
                    started towards the top ends with an error line; one that has not
                    is dropped. Words at the port are ignored while it is low.
mtn<l>_rx_rst_n     Empties lane l's capture and deskew buffers. Alignment is lost;
                    reassembly closes every open packet (error block if queued, else its
                    lines are freed) and drops blocks until the next start after the
                    lanes are aligned again.
tx_rst_n            Empties every transmit buffer on both sides and every lane transmit
                    buffer; ports return the egress credits of discarded lines; the
                    calendar restarts at a marker. Client outputs show idle words.
apb_rst_n           Clears the APB slave and the request crossing; an access in flight
                    is abandoned and takes effect at most once.
==================  ==================================================================
