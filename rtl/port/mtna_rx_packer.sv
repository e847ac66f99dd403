// Line packer that gathers blocks into lines and applies frame decisions and ingress credit.
module mtna_rx_packer
  import mtna_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                advance,        // the pipeline moves while the line queue has room

  // BLOCK STREAM
  input  logic                in_valid,
  input  logic                in_start,
  input  logic                in_data,
  input  logic                in_term,
  input  logic                in_control_ok,  // a whole start word, or a terminate where the first control octet is
  input  logic                in_cut,
  input  logic                in_overflow,
  input  logic                in_trigger,     // the frame decision travels with this word
  input  logic                in_enabled,     // receive enable, sampled on the start word
  input  logic [BLOCK_W-1:0]  in_block,
  input  logic [CLIENT_W-1:0] in_client,
  input  logic                in_miss,
  input  logic                in_red,
  input  logic                in_green,
  input  logic                in_metered,
  input  logic                in_fcs_ok,
  input  logic [15:0]         in_length,

  // LINES
  output logic                line_valid,
  output logic [LINE_W-1:0]   line_data,
  output logic [CLIENT_W-1:0] line_client,
  output logic                line_sop,
  output logic                line_eop,
  output logic                line_abort,
  output logic [COUNT_W-1:0]  line_count,
  input  logic                line_ready,
  input  logic                ing_credit,

  // EVENTS
  output logic                count_frame,
  output logic                count_fcs_error,
  output logic                count_class_miss,
  output logic                count_red_drop,
  output logic                count_abort,
  output logic                charge_valid,
  output logic [CLIENT_W-1:0] charge_client,
  output logic [15:0]         charge_length,
  output logic                charge_green
);

  localparam int ENTRY_W = LINE_W + CLIENT_W + 3 + COUNT_W;
  localparam logic [BLOCK_W-1:0] ERROR_BLOCK = {{8{CC_ERROR}}, BT_CTRL, SYNC_CTRL};

  // FRAME STATE
  logic                active;
  logic                started;
  logic                dropping;
  logic                errored;          // dropped for its start word, counted at its end
  logic [CLIENT_W-1:0] client;
  logic                charged;
  logic                green;
  logic [BLOCK_W-1:0]  pending [3];
  logic [1:0]          pending_count;
  logic [7:0]          credit;
  logic                credit_spare;     // at least two credits held
  logic [7:0]          credit_kept;
  logic [7:0]          credit_spent;
  logic                credit_return;

  logic                active_next;
  logic                started_next;
  logic                dropping_next;
  logic                errored_next;
  logic [CLIENT_W-1:0] client_next;
  logic                charged_next;
  logic                green_next;
  logic [BLOCK_W-1:0]  pending_next [3];
  logic [1:0]          pending_count_next;

  logic                push;
  logic [LINE_W-1:0]   push_line;
  logic                push_sop;
  logic                push_eop;
  logic                push_abort;
  logic [COUNT_W-1:0]  push_count;

  logic                frame_event;
  logic                fcs_event;
  logic                miss_event;
  logic                red_event;
  logic                abort_event;
  logic                charge_event;

  logic                drop_now;
  logic                fcs_bad;
  logic [BLOCK_W-1:0]  block;
  logic [LINE_W-1:0]   gathered;
  logic [LINE_W-1:0]   with_error;

  // LINE QUEUE
  logic [ENTRY_W-1:0]  queue [2];
  logic [1:0]          queue_count;
  logic [ENTRY_W-1:0]  push_entry;
  logic                pop;

  assign advance = (queue_count != 2'd2);
  assign fcs_bad = !(in_control_ok && in_fcs_ok);
  assign block = (in_term && fcs_bad) ? ERROR_BLOCK : in_block;

  // Blocks held so far with the new block after them
  always_comb begin
    gathered = '0;
    with_error = '0;
    for (int i = 0; i < 3; i++) begin
      if (i < int'(pending_count)) begin
        gathered[i*BLOCK_W +: BLOCK_W] = pending[i];
        with_error[i*BLOCK_W +: BLOCK_W] = pending[i];
      end
    end
    // The new block goes in by a loop of fixed slices. Yosys writes an indexed slice write out
    // as a select at a negative offset, which Verilator reads as zero, so mutant runs failed.
    for (int i = 0; i < BLOCKS_PER_LINE; i++) begin
      if (i == int'(pending_count)) begin
        gathered[i*BLOCK_W +: BLOCK_W] = block;
        with_error[i*BLOCK_W +: BLOCK_W] = ERROR_BLOCK;
      end
    end
  end

  // FRAME DECISIONS
  always_comb begin
    active_next = active;
    started_next = started;
    dropping_next = dropping;
    errored_next = errored;
    client_next = client;
    charged_next = charged;
    green_next = green;
    pending_next = pending;
    pending_count_next = pending_count;

    push = 1'b0;
    push_line = gathered;
    push_sop = !started;
    push_eop = 1'b0;
    push_abort = 1'b0;
    push_count = COUNT_W'(pending_count) + COUNT_W'(1);

    frame_event = 1'b0;
    fcs_event = 1'b0;
    miss_event = 1'b0;
    red_event = 1'b0;
    abort_event = 1'b0;
    charge_event = 1'b0;
    drop_now = dropping;

    if (in_valid && (in_cut || in_start)) begin
      // An open frame ends in an error line if it has started and is dropped if not.
      // A start ends it as a missing terminate, and only a cut counts as an abort.
      if (active && errored) begin
        fcs_event = 1'b1;
      end else if (active && !dropping) begin
        fcs_event = in_start;
        abort_event = in_cut;
        if (started) begin
          push = 1'b1;
          push_line = with_error;
          push_eop = 1'b1;
          push_abort = 1'b1;
        end
      end else if (!active && in_cut && in_overflow) begin
        abort_event = 1'b1;
      end

      active_next = in_start;
      started_next = 1'b0;
      dropping_next = in_start && !(in_enabled && in_control_ok);
      errored_next = in_start && in_enabled && !in_control_ok;
      pending_next[0] = in_block;
      pending_count_next = in_start ? 2'd1 : 2'd0;
    end else if (in_valid && active && (in_data || in_term)) begin
      if (in_trigger && !dropping) begin
        client_next = in_client;
        charged_next = in_metered && !in_red;
        green_next = in_green;
        if (in_miss) begin
          miss_event = 1'b1;
          drop_now = 1'b1;
        end else if (in_red) begin
          red_event = 1'b1;
          drop_now = 1'b1;
        end
      end

      if (drop_now) begin
        dropping_next = 1'b1;
        fcs_event = errored && in_term;
      end else if (in_term) begin
        pending_count_next = 2'd0;
        push_eop = 1'b1;
        if (fcs_bad) begin
          fcs_event = 1'b1;
          if (started) begin
            push = 1'b1;
            push_abort = 1'b1;
          end
        end else if (started || (credit_spare)) begin
          push = 1'b1;
          frame_event = 1'b1;
          charge_event = charged_next;
        end else begin
          abort_event = 1'b1;
        end
      end else if (pending_count == 2'd3) begin
        pending_count_next = 2'd0;
        if (credit_spare) begin
          push = 1'b1;
          started_next = 1'b1;
        end else begin
          // Without a spare credit the frame ends here, and the kept credit carries
          // the error line of a started frame.
          abort_event = 1'b1;
          dropping_next = 1'b1;
          if (started) begin
            push = 1'b1;
            push_line = with_error;
            push_eop = 1'b1;
            push_abort = 1'b1;
          end
        end
      end else begin
        pending_next[pending_count] = block;
        pending_count_next = pending_count + 2'd1;
      end

      if (in_term) begin
        active_next = 1'b0;
      end
    end

    // The client index goes into octet 1 of the start block
    if (!started) begin
      push_line[17:10] = {{(8 - CLIENT_W){1'b0}}, client_next};
    end

    // A stall holds everything. It is applied last because it comes late.
    if (!advance) begin
      active_next = active;
      started_next = started;
      dropping_next = dropping;
      errored_next = errored;
      client_next = client;
      charged_next = charged;
      green_next = green;
      pending_next = pending;
      pending_count_next = pending_count;
      push = 1'b0;
      frame_event = 1'b0;
      fcs_event = 1'b0;
      miss_event = 1'b0;
      red_event = 1'b0;
      abort_event = 1'b0;
      charge_event = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      started <= 1'b0;
      dropping <= 1'b0;
      errored <= 1'b0;
      client <= '0;
      charged <= 1'b0;
      green <= 1'b0;
      pending_count <= 2'd0;
    end else begin
      active <= active_next;
      started <= started_next;
      dropping <= dropping_next;
      errored <= errored_next;
      client <= client_next;
      charged <= charged_next;
      green <= green_next;
      pending_count <= pending_count_next;
    end
  end

  always_ff @(posedge clk) begin
    pending <= pending_next;
  end

  // CREDIT
  // A returned credit is registered first. Both outcomes of a push are formed
  // from registers, so the late push decision only selects between them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= ing_credit;
    end
  end

  assign credit_kept = credit_return ? (credit + 8'h1) : credit;
  assign credit_spent = credit_return ? credit : (credit - 8'h1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 8'(ING_CREDITS);
      credit_spare <= 1'b1;
    end else if (push) begin
      credit <= credit_spent;
      credit_spare <= (credit > 8'd2) || ((credit == 8'd2) && credit_return);
    end else begin
      credit <= credit_kept;
      credit_spare <= (credit > 8'd1) || ((credit == 8'd1) && credit_return);
    end
  end

  // QUEUE
  assign push_entry = {push_line, client_next, push_sop, push_eop, push_abort, push_count};
  assign pop = line_valid && line_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= (queue_count == 2'd2) ? queue[1] : push_entry;
    end else if (push && (queue_count == 2'd0)) begin
      queue[0] <= push_entry;
    end

    if (push && (queue_count == (pop ? 2'd2 : 2'd1))) begin
      queue[1] <= push_entry;
    end
  end

  assign line_valid = (queue_count != 2'd0);
  assign {line_data, line_client, line_sop, line_eop, line_abort, line_count} = queue[0];

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_frame <= 1'b0;
      count_fcs_error <= 1'b0;
      count_class_miss <= 1'b0;
      count_red_drop <= 1'b0;
      count_abort <= 1'b0;
      charge_valid <= 1'b0;
    end else begin
      count_frame <= frame_event;
      count_fcs_error <= fcs_event;
      count_class_miss <= miss_event;
      count_red_drop <= red_event;
      count_abort <= abort_event;
      charge_valid <= charge_event;
    end
  end

  always_ff @(posedge clk) begin
    if (charge_event) begin
      charge_client <= client_next;
      charge_length <= in_length;
      charge_green <= green_next;
    end
  end

endmodule
