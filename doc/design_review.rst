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
     - ``sizes`` (9,600 octets on every port), ``errors`` (credit exhausted
       mid-packet, free counts back to 1,024 and 512)
   * - DR-2
     - serious
     - 64-octet frames with a kept 12-octet gap need 11 blocks for 10.5 client
       words, 104.8% of five slots.
     - The lane carries frames only and a start may follow a terminate. The
       transmit path regenerates the gap with a deficit idle count.
     - ``sizes`` (64, 65, 68, 1,518, 9,600 octets and a mix), ``workload``
   * - DR-3
     - serious
     - With a repacker per lane, lane 0 could send blocks of a frame before its
       start block goes out on lane 1.
     - One repacker per port, shared by both lanes, in calendar order.
     - ``sizes`` with 64-octet frames, order and content checked per client
   * - DR-4
     - serious
     - Lines of 4, 4 and 2 blocks with one line a slot overload the lane by
       14%, and a nomination per line gives 0.33 slots a cycle against 0.651.
     - Nomination per packet. The scheduler fetches lines by earliest next
       slot against each repacker's block count, with two lines in reserve.
     - line-rate runs, and an assertion in the RTL on the 10-cycle loop
   * - DR-5
     - moderate
     - A 16,380-word period that includes the marker shorts slots 19 and 39
       by 244 ppm.
     - One marker, then ``MARKER_ROUNDS`` whole rounds (16,381 words).
     - bench check that every slot carries ``MARKER_ROUNDS`` words a period
   * - DR-6
     - serious
     - A receive reset in mid-frame moves a Gray pointer by five bits at once,
       and a clean zero replays 13 stale words.
     - Every asynchronous FIFO takes each side's reset into the other side,
       so both pointers empty together, and the reader aborts the frame.
     - ``resets`` (each reset alone in mid-traffic at its minimum length)
   * - DR-7
     - serious
     - An APB access during core reset waits for ever, and a reset between
       acknowledge and capture writes twice.
     - Core reset and init done are synchronized into apb_clk, and an access
       during either ends at once with PSLVERR. Both resets clear the request.
     - ``apb``, ``resets`` (access in the first cycle after each reset)
   * - DR-8
     - serious
     - A lost terminate leaves a client's packet open until the egress buffer
       fills, and a lane reset splices frames.
     - One open client a port. A start while open, an error, a realignment, a
       lane reset or a full quota closes the packet and drops blocks until
       the next start.
     - ``errors`` (corrupted terminate, corrupted marker, lane reset)
   * - DR-9
     - serious
     - The two ends switch a changed slot thousands of words apart, and a
       table with five adjacent slots needs a grant every three cycles.
     - Active and standby tables at both ends, switched at a marker that
       names the copy. At most five slots a port, four positions apart.
     - ``table`` (switch in mid-traffic, rejected table)
   * - DR-10
     - serious
     - The east block's macros stack to 521 um against 144 um, and the top
       came to 53% utilization against 62%.
     - Buses pass through the partitions with one register stage each, an
       8 um control band, and an east block sized from its packing.
     - floorplan check in CI, layout picture under ``runs/``
   * - DR-11
     - serious
     - A free list in the egress link macros needs 2.98 accesses a cycle
       against 2.0.
     - Free lines in flops; the link macros see one write and one read a line.
     - assertion in the egress buffer, 64-octet line-rate runs
   * - DR-12
     - moderate
     - Lanes at +100 and -100 ppm drift 3.3 words a marker period.
     - Both lanes come from one transmitter, at one frequency.
     - ``deskew`` (60 ns skew, one lane offset, own client offsets)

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
     - review case run with 68-octet frames at opposite offsets
   * - SR-2
     - serious
     - A nominated packet that is discarded leaves the scheduler waiting for a
       last line that never comes.
     - A packet whose first line has left its port is never discarded: it is
       ended by an error line that the scheduler fetches as any last line.
       Only a frame still wholly inside the port is dropped, before any
       nomination can name it.
     - ``errors`` (bad FCS and credit exhaustion after nomination)
   * - SR-3
     - serious
     - A port with four slots receives lines slower than its client sends
       them, so cut-through breaks long frames.
     - On a port with fewer than five slots the egress buffer queues a packet
       only when complete, and closes a frame longer than the quota in error.
     - review case run with a four-slot port and 1,518-octet frames
   * - SR-4
     - serious
     - After a tx_clk reset alone the far end counts slots from the wrong
       word and sends whole frames to another port until the next marker.
     - After a reset that empties a lane transmit buffer, both lanes send
       invalid headers and restart the calendar with a marker.
     - review case run with tx_rst_n in mid-traffic
   * - SR-5
     - serious
     - Each tx_clk reset discards lines in the transmit buffers whose egress
       credits never return, until a port stops.
     - The port returns one credit for each discarded line, also for lines
       arriving during the clear.
     - review case run with three tx_rst_n pulses, then line rate on every port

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
     - ``review_slots``
   * - CR-2
     - serious
     - With a switch pending, a later write to the transmit standby copy goes
       live unchecked at the marker (a port with six slots, two at one
       position).
     - Writes to the transmit standby copy answer PSLVERR while a switch is
       pending; a switch request in a marker's cycle takes the next marker.
     - ingress unit bench, ``table`` (a refused write in a pending switch)
   * - CR-3
     - moderate
     - A partition tree of 300 ps against a top built to 200 ps gives 190 ps
       of core_clk skew against 120 ps.
     - Partition insertion held to 200 ps within 15 ps, top built to the
       measured partition figure, 40 + 50 + 30 ps budget.
     - clock tree stage and the cross-level skew script (not built yet)
   * - CR-4
     - moderate
     - The rest of a packet cut by tx_rst_n arrives with no first line.
     - The transmit buffer drops lines up to the next first line and returns
       their credits, as it already did; the interface now says so.
     - ``resets_ports`` (tx_rst_n alone in mid-traffic)
   * - CR-5
     - minor
     - MARKER_ROUNDS below 232 takes more than the 216 ppm left for markers.
     - The interface gives 232 as the least value for line rate; smaller
       values serve short tests.
     - none needed
   * - CR-6
     - minor
     - A fill threshold of 32 or more never shortens the gap, so the quota
       fills in about 3 ms at 200 ppm.
     - The interface limits the threshold to 28 words.
     - none needed
