// Frame check sequence and frame length of received frames.
module mtna_fcs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [63:0] early_data,     // the word one stage ahead of data
  input  logic        word_start,     // start word, one stage ahead of the first frame octets
  input  logic        word_data,      // eight frame octets
  input  logic        word_term,      // terminate word with term_octets frame octets
  input  logic [63:0] data,
  input  logic [2:0]  term_octets,
  output logic        fcs_ok,         // five advances after word_term
  output logic [15:0] length          // frame octets, destination address to check sequence
);

  // Register value after a good frame and its own check sequence, with the
  // register preset to all ones and no final inversion.
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Octet 0 first, bit 0 of each octet first.
  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [63:0] bits, input int count);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < count; i++) begin
      next = (next[0] ^ bits[i]) ? ((next >> 1) ^ POLYNOMIAL) : (next >> 1);
    end
    return next;
  endfunction

  // Each step is linear. Its two shares are built from these tables as flat XOR
  // trees, because synthesis keeps the depth of the bit-serial form.
  function automatic logic [32*32-1:0] state_table(input int count);
    logic [32*32-1:0] table_bits;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = crc_step(32'h1 << i, 64'h0, count);
      for (int j = 0; j < 32; j++) begin
        table_bits[j*32 + i] = column[j];
      end
    end
    return table_bits;
  endfunction

  function automatic logic [32*64-1:0] data_table(input int count);
    logic [32*64-1:0] table_bits;
    logic [31:0] column;
    table_bits = '0;
    for (int i = 0; i < count; i++) begin
      column = crc_step(32'h0, 64'h1 << i, count);
      for (int j = 0; j < 32; j++) begin
        table_bits[j*64 + i] = column[j];
      end
    end
    return table_bits;
  endfunction

  // Carry formed as an AND of the lower bits, to avoid a ripple chain
  function automatic logic [12:0] increment(input logic [12:0] value);
    logic [12:0] result;
    for (int i = 0; i < 13; i++) begin
      result[i] = value[i] ^ (&(value | ~((13'h1 << i) - 13'h1)));
    end
    return result;
  endfunction

  // BASIS OF THE LOOP
  // The word loop keeps its register in the basis of the vectors M^i e0, with M
  // the 64-bit step. In that basis M is a companion matrix, and every bit of the
  // next value is one or two bits of the old one. The data share is moved into
  // the basis ahead of the loop, and the tail converts back with one matrix.
  function automatic logic [32*32-1:0] loop_basis();
    logic [32*32-1:0] columns;
    logic [31:0] vector;
    vector = 32'h1;
    for (int i = 0; i < 32; i++) begin
      columns[32*i +: 32] = vector;
      vector = crc_step(vector, 64'h0, 64);
    end
    return columns;
  endfunction

  function automatic logic [31:0] apply(input logic [32*32-1:0] columns, input logic [31:0] vector);
    logic [31:0] result;
    result = 32'h0;
    for (int i = 0; i < 32; i++) begin
      if (vector[i]) begin
        result = result ^ columns[32*i +: 32];
      end
    end
    return result;
  endfunction

  // Gauss-Jordan elimination over GF(2). The basis above has full rank.
  function automatic logic [32*32-1:0] invert(input logic [32*32-1:0] columns);
    logic [31:0][31:0] rows;
    logic [31:0][31:0] inverse;
    logic [31:0]       swap;
    logic [32*32-1:0]  result;
    int                pivot;
    for (int r = 0; r < 32; r++) begin
      inverse[r] = 32'h1 << r;
      for (int c = 0; c < 32; c++) begin
        rows[r][c] = columns[32*c + r];
      end
    end
    for (int c = 0; c < 32; c++) begin
      pivot = c;
      for (int r = 31; r >= c; r--) begin
        if (rows[r][c]) begin
          pivot = r;
        end
      end
      swap = rows[c];
      rows[c] = rows[pivot];
      rows[pivot] = swap;
      swap = inverse[c];
      inverse[c] = inverse[pivot];
      inverse[pivot] = swap;
      for (int r = 0; r < 32; r++) begin
        if ((r != c) && rows[r][c]) begin
          rows[r] = rows[r] ^ rows[c];
          inverse[r] = inverse[r] ^ inverse[c];
        end
      end
    end
    for (int c = 0; c < 32; c++) begin
      for (int r = 0; r < 32; r++) begin
        result[32*c + r] = inverse[r][c];
      end
    end
    return result;
  endfunction

  localparam logic [32*32-1:0] BASIS = loop_basis();
  localparam logic [32*32-1:0] BASIS_INVERSE = invert(BASIS);
  localparam logic [31:0] LOOP_START = apply(BASIS_INVERSE, 32'hFFFF_FFFF);

  // Tables in the row form that the shares take
  function automatic logic [32*32-1:0] loop_table(input int tail_count);
    logic [32*32-1:0] table_bits;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      if (tail_count == 0) begin
        column = apply(BASIS_INVERSE, crc_step(BASIS[32*i +: 32], 64'h0, 64));
      end else begin
        column = crc_step(BASIS[32*i +: 32], 64'h0, tail_count);
      end
      for (int j = 0; j < 32; j++) begin
        table_bits[j*32 + i] = column[j];
      end
    end
    return table_bits;
  endfunction

  function automatic logic [32*64-1:0] loop_data_table();
    logic [32*64-1:0] table_bits;
    logic [31:0] column;
    for (int i = 0; i < 64; i++) begin
      column = apply(BASIS_INVERSE, crc_step(32'h0, 64'h1 << i, 64));
      for (int j = 0; j < 32; j++) begin
        table_bits[j*64 + i] = column[j];
      end
    end
    return table_bits;
  endfunction

  function automatic logic [32*32-1:0] basis_table();
    logic [32*32-1:0] table_bits;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        table_bits[j*32 + i] = BASIS[32*i + j];
      end
    end
    return table_bits;
  endfunction

  localparam logic [32*32-1:0] LOOP_STEP = loop_table(0);
  localparam logic [32*64-1:0] LOOP_DATA = loop_data_table();
  localparam logic [32*32-1:0] LOOP_OUT = basis_table();
  localparam logic [32*32-1:0] LOOP_OUT_32 = loop_table(32);

  localparam logic [32*32-1:0] STATE_16 = state_table(16);
  localparam logic [32*32-1:0] STATE_8 = state_table(8);
  localparam logic [32*64-1:0] DATA_32 = data_table(32);
  localparam logic [32*64-1:0] DATA_16 = data_table(16);
  localparam logic [32*64-1:0] DATA_8 = data_table(8);

  function automatic logic [31:0] state_share(input logic [31:0] state, input logic [32*32-1:0] table_bits);
    logic [31:0] share;
    for (int j = 0; j < 32; j++) begin
      share[j] = ^(state & table_bits[j*32 +: 32]);
    end
    return share;
  endfunction

  function automatic logic [31:0] data_share(input logic [63:0] bits, input logic [32*64-1:0] table_bits);
    logic [31:0] share;
    for (int j = 0; j < 32; j++) begin
      share[j] = ^(bits & table_bits[j*64 +: 64]);
    end
    return share;
  endfunction

  logic [31:0] running;
  logic [12:0] words;            // whole data words, held at the top

  logic        load_start;
  logic        load_data;
  logic [31:0] early_low;
  logic [31:0] early_high;
  logic [31:0] early_short;
  logic [31:0] word_part;
  logic [31:0] low_part;
  logic [63:0] tail1_data;
  logic [2:0]  tail1_octets;
  logic [15:0] tail1_length;

  logic [31:0] convert_whole;
  logic [31:0] convert_half;
  logic [15:0] convert_pair;      // the two octets that the last steps may take
  logic [15:0] convert_data;
  logic [2:0]  convert_octets;
  logic [15:0] convert_length;

  logic [31:0] tail2_crc;
  logic [31:0] tail2_part;
  logic [7:0]  tail2_octet;
  logic [1:0]  tail2_octets;
  logic [15:0] tail2_length;

  logic [31:0] tail3_crc;
  logic [31:0] tail3_part;
  logic        tail3_octet;
  logic [15:0] tail3_length;

  logic [31:0] final_crc;

  // DATA TERMS
  // The step is linear, so the share of the data octets is formed ahead of the
  // loop, over two stages, and only the share of the register stays inside it.
  always_ff @(posedge clk) begin
    if (advance) begin
      early_low <= data_share({32'h0, early_data[31:0]}, LOOP_DATA);
      early_high <= data_share({early_data[63:32], 32'h0}, LOOP_DATA);
      early_short <= data_share(early_data, DATA_32);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_start <= 1'b0;
      load_data <= 1'b0;
    end else if (advance) begin
      load_start <= word_start;
      load_data <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      word_part <= early_low ^ early_high;
      low_part <= early_short;
      tail1_data <= data;
      tail1_octets <= word_term ? term_octets : 3'd0;
    end
  end

  // WHOLE WORDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= LOOP_START;
      words <= 13'h0;
    end else if (advance) begin
      if (load_start) begin
        running <= LOOP_START;
        words <= 13'h0;
      end else if (load_data) begin
        running <= state_share(running, LOOP_STEP) ^ word_part;
        if (words != 13'h1FFF) begin
          words <= increment(words);
        end
      end
    end
  end

  // LAST WORD
  // The register leaves the loop basis in a stage of its own, then the octets of the
  // terminate word are taken four, two and one at a time over three stages.
  assign tail1_length = (words == 13'h1FFF) ? 16'hFFFF : {words, tail1_octets};

  always_ff @(posedge clk) begin
    if (advance) begin
      convert_whole <= state_share(running, LOOP_OUT);
      convert_half <= state_share(running, LOOP_OUT_32) ^ low_part;
      convert_pair <= tail1_octets[2] ? {tail1_data[55:48], tail1_data[39:32]} : {tail1_data[23:16], tail1_data[7:0]};
      convert_data <= tail1_octets[2] ? tail1_data[47:32] : tail1_data[15:0];
      convert_octets <= tail1_octets;
      convert_length <= tail1_length;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tail2_crc <= convert_octets[2] ? convert_half : convert_whole;
      tail2_part <= data_share({48'h0, convert_data}, DATA_16);
      tail2_octet <= convert_octets[1] ? convert_pair[15:8] : convert_pair[7:0];
      tail2_octets <= convert_octets[1:0];
      tail2_length <= convert_length;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tail3_crc <= tail2_octets[1] ? (state_share(tail2_crc, STATE_16) ^ tail2_part) : tail2_crc;
      tail3_part <= data_share({56'h0, tail2_octet}, DATA_8);
      tail3_octet <= tail2_octets[0];
      tail3_length <= tail2_length;
    end
  end

  assign final_crc = tail3_octet ? (state_share(tail3_crc, STATE_8) ^ tail3_part) : tail3_crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fcs_ok <= 1'b0;
      length <= 16'h0;
    end else if (advance) begin
      fcs_ok <= (final_crc == RESIDUE);
      length <= tail3_length;
    end
  end

endmodule
