// Shared sizes, field widths and block codes of the adaptation block.
package mtna_pkg;

  // SIZES
  parameter int CLIENTS = 6;           // clients per port, 6 to 16; set from the first synthesis
  parameter int CLIENT_W = 4;          // client field on buses and in addresses
  parameter int PORTS = 8;
  parameter int PORT_W = 3;
  parameter int LANES = 2;
  parameter int SLOTS = 40;
  parameter int SLOTS_PER_LANE = 20;
  parameter int SLOT_W = 6;

  // BLOCKS AND LINES
  parameter int BLOCK_W = 66;
  parameter int BLOCKS_PER_LINE = 4;
  parameter int LINE_W = BLOCK_W * BLOCKS_PER_LINE;   // 264, also one lane word
  parameter int COUNT_W = 3;                          // valid blocks in a line, 1 to 4

  // Sync header field values; bit 0 of a block is sent first.
  parameter logic [1:0] SYNC_DATA = 2'b10;
  parameter logic [1:0] SYNC_CTRL = 2'b01;

  // Block type field of control blocks (payload octet 0)
  parameter logic [7:0] BT_CTRL = 8'h1E;     // all control: idle or error codes
  parameter logic [7:0] BT_START = 8'h78;    // /S/ in lane 0
  parameter logic [7:0] BT_ORDSET = 8'h4B;   // ordered set, used for the lane marker
  parameter logic [7:0] BT_TERM0 = 8'h87;
  parameter logic [7:0] BT_TERM1 = 8'h99;
  parameter logic [7:0] BT_TERM2 = 8'hAA;
  parameter logic [7:0] BT_TERM3 = 8'hB4;
  parameter logic [7:0] BT_TERM4 = 8'hCC;
  parameter logic [7:0] BT_TERM5 = 8'hD2;
  parameter logic [7:0] BT_TERM6 = 8'hE1;
  parameter logic [7:0] BT_TERM7 = 8'hFF;

  // 7-bit control codes inside a 0x1E block
  parameter logic [6:0] CC_IDLE = 7'h00;
  parameter logic [6:0] CC_ERROR = 7'h1E;

  // Client-side control characters
  parameter logic [7:0] XC_IDLE = 8'h07;
  parameter logic [7:0] XC_START = 8'hFB;
  parameter logic [7:0] XC_TERM = 8'hFD;
  parameter logic [7:0] XC_ERROR = 8'hFE;
  parameter logic [7:0] PREAMBLE = 8'h55;

  // Lane marker word: block 0 is an ordered set with this code in octet 1
  parameter logic [7:0] MARKER_CODE = 8'h4D;
  parameter int MARKER_ROUNDS_DEFAULT = 819;

  // BUFFERS
  parameter int ING_LINES = 1024;
  parameter int ING_BANKS = 4;
  parameter int ING_CREDITS = 128 - CLIENTS;   // each client queue keeps one empty tail line
  parameter int EGR_LINES = 512;
  parameter int EGR_BANKS = 2;
  parameter int EGR_QUOTA = 64;
  parameter int TX_BUFFER_LINES = 8;         // egress credits per port

  // CONFIGURATION
  parameter int CFG_ADDR_W = 8;              // word address inside one port's space
  parameter int APB_ADDR_W = 16;

  // Whole-line helpers
  function automatic logic [BLOCK_W-1:0] line_block(input logic [LINE_W-1:0] line, input int index);
    return line[index*BLOCK_W +: BLOCK_W];
  endfunction

endpackage
