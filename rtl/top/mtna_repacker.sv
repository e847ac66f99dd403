// Port repacker: turns fetched lines into a block stream and stages the next slot word.
module mtna_repacker
  import mtna_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // FETCHED LINES
  input  logic              line_valid,
  input  logic [LINE_W-1:0] line_data,
  input  logic [2:0]        line_count,
  input  logic              line_eop,
  input  logic              line_coming,    // a fetched line of this port arrives next cycle
  output logic              line_done,      // one line fully moved into the slot word
  output logic [1:0]        covered,        // upcoming slot words that the held blocks fill, at most 2

  // SLOT WORD
  input  logic              take,           // the calendar sends the staged blocks now
  output logic [LINE_W-1:0] slot_word,
  output logic [2:0]        slot_fill       // valid blocks from block 0
);

  // LINE STORE
  // Three lines, so that a packet's last line can be fetched a slot word before its
  // blocks are needed and the next packet's first two lines still arrive after the
  // nomination loop in time to follow its terminate.
  logic [LINE_W-1:0] store_data [3];
  logic [2:0]        store_count [3];
  logic [2:0]        store_eop;
  logic [1:0]        write_slot;
  logic [1:0]        read_slot;
  logic [1:0]        second_slot;
  logic [1:0]        third_slot;
  logic [1:0]        used;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  assign second_slot = next_slot(read_slot);
  assign third_slot = next_slot(second_slot);

  always_ff @(posedge clk) begin
    if (line_valid) begin
      store_data[write_slot] <= line_data;
      store_count[write_slot] <= line_count;
      store_eop[write_slot] <= line_eop;
    end
  end

  // MOVE INTO THE SLOT WORD
  // A packet's first line waits until a second line of the packet is held or on its way
  // from the banks, or the first line ends the packet, so that the packet keeps pace with
  // its slots while further lines are fetched. A line on its way arrives in the next
  // cycle and moves within two more, and a port's slots are at least seven cycles apart.
  // Up to four blocks of the head line move in a cycle, so a word is complete within two
  // cycles of a take.
  logic [LINE_W-1:0] head_data;
  logic [2:0]        head_count;          // copies of the head line's count and end
  logic              head_eop;
  logic [1:0]        offset;               // next block of the head line
  logic              starting;             // the head line opens a packet
  logic [2:0]        base;
  logic              may_move;
  logic [2:0]        space;
  logic [2:0]        left;
  logic [2:0]        moved;
  logic              finished;

  assign head_data = store_data[read_slot];

  assign base = take ? 3'd0 : slot_fill;
  assign may_move = used != 2'd0 && (!starting || used >= 2'd2 || head_eop || line_coming);
  assign space = 3'd4 - base;
  assign left = head_count - 3'(offset);
  assign moved = !may_move ? 3'd0 : (left < space) ? left : space;
  assign finished = may_move && left <= space;

  // HELD BLOCKS
  // Blocks in the slot word and the line store, with a line arriving now counted in, so
  // that the scheduler sees the count of a port that it may pick again. A packet's first
  // line counts only once a second line of it is in or arriving, or it ends the packet,
  // because until then it cannot move and the line being fetched is the one that it
  // waits for.
  logic [4:0] held;
  logic [2:0] head_left;
  logic [2:0] second_count;
  logic [2:0] third_count;
  logic [2:0] arriving_count;
  logic       head_waits;
  logic       second_waits;
  logic       third_waits;
  logic       last_eop;
  logic       arriving_waits;

  assign head_waits = starting && !head_eop && used < 2'd2 && !line_valid;
  assign second_waits = head_eop && !store_eop[second_slot] && used == 2'd2 && !line_valid;
  assign third_waits = store_eop[second_slot] && !store_eop[third_slot];
  assign last_eop = (used == 2'd1) ? head_eop : (used == 2'd2) ? store_eop[second_slot] : store_eop[third_slot];
  assign arriving_waits = !line_eop && ((used == 2'd0) ? starting : last_eop);

  assign head_left = (used != 2'd0 && !head_waits) ? left : 3'd0;
  assign second_count = (used >= 2'd2 && !second_waits) ? store_count[second_slot] : 3'd0;
  assign third_count = (used == 2'd3 && !third_waits) ? store_count[third_slot] : 3'd0;
  assign arriving_count = (line_valid && !arriving_waits) ? line_count : 3'd0;
  assign held = 5'(slot_fill) + 5'(head_left) + 5'(second_count) + 5'(third_count) + 5'(arriving_count);

  // Positions past the moved blocks take data as well. They lie beyond slot_fill, so the
  // calendar never sends them, and this keeps the block count off the wide enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      logic [1:0] source;
      source = 2'(3'(offset) + 3'(i) - base);
      if (may_move && 3'(i) >= base) begin
        slot_word[BLOCK_W*i +: BLOCK_W] <= head_data[BLOCK_W*source +: BLOCK_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_fill <= '0;
      offset <= '0;
      starting <= 1'b1;
      read_slot <= 2'd0;
      write_slot <= 2'd0;
      head_count <= '0;
      head_eop <= 1'b0;
      used <= '0;
      line_done <= 1'b0;
      covered <= '0;
    end else begin
      slot_fill <= base + moved;
      line_done <= finished;

      if (finished) begin
        offset <= '0;
        starting <= head_eop;
        read_slot <= second_slot;
      end else if (moved != 3'd0) begin
        offset <= offset + moved[1:0];
        starting <= 1'b0;
      end

      if (line_valid) begin
        write_slot <= next_slot(write_slot);
      end

      covered <= (held >= 5'd8) ? 2'd2 : (held >= 5'd4) ? 2'd1 : 2'd0;

      used <= used + 2'(line_valid) - 2'(finished);

      if (finished && used >= 2'd2) begin
        head_count <= store_count[second_slot];
        head_eop <= store_eop[second_slot];
      end else if (line_valid && (used == 2'd0 || (finished && used == 2'd1))) begin
        head_count <= line_count;
        head_eop <= line_eop;
      end
    end
  end

endmodule
