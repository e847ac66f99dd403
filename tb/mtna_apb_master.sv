module mtna_apb_master (
  input  logic        clk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  int timeout_cycles = 400;
  int accesses = 0;
  int last_wait = 0;          // access-phase cycles of the last access

  // REQUEST HANDSHAKE
  // Callers post a request and wait, so the access sequence exists once.
  bit          request = 1'b0;
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [31:0] response_data;
  bit          response_error;
  bit          response_completed;

  task automatic call(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                      input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                      output bit completed);
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_strobe = strobe;
    request = 1'b1;
    while (request) begin
      @(posedge clk);
    end
    read_data = response_data;
    error = response_error;
    completed = response_completed;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (request) begin
        access(request_write, request_address, request_data, request_strobe, response_data, response_error,
               response_completed);
        request = 1'b0;
      end
    end
  end

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

  // One access from setup phase to PREADY, started on a falling edge and
  // driven on falling edges. Completed is false when the slave never answered.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                        input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                        output bit completed);
    int cycles;

    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? write_data : 32'd0;
    pstrb = write ? strobe : 4'd0;
    pprot = 3'd0;
    @(negedge clk);
    penable = 1'b1;

    cycles = 0;
    completed = 1'b0;
    error = 1'b0;
    read_data = '0;
    while (cycles < timeout_cycles) begin
      @(posedge clk);
      cycles++;
      if (pready === 1'b1) begin
        completed = 1'b1;
        error = (pslverr === 1'b1);
        read_data = prdata;
        break;
      end
    end
    last_wait = cycles;
    accesses++;

    @(negedge clk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

endmodule
