// Sequential cells of the kit, modelled without timing checks.

// The kit's own models feed each storage element from wires that only their timing checks
// drive, so with those checks off every register would stay unknown. These models keep the
// function and the four-state behaviour and drop the timing. Only RVT names are given, and
// the checks map the other thresholds onto them.

// FLOPS
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(posedge CLK) Q <= D;
endmodule

module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(negedge CLK) Q <= D;
endmodule

// Reset wins when both asynchronous pins are low. An unknown reset or set makes the flop unknown,
// where a plain if would take it as released.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (RESETN === 1'b0) QN <= 1'b1;
    else if (RESETN !== 1'b1) QN <= 1'bx;
    else if (SETN === 1'b0) QN <= 1'b0;
    else if (SETN !== 1'b1) QN <= 1'bx;
    else QN <= ~D;
  end
endmodule

// SCAN FLOPS
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

// LATCHES
module DHLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(*) if (CLK === 1'b1) Q = D; else if (CLK !== 1'b0 && Q !== D) Q = 1'bx;
endmodule

module DHLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(*) if (CLK === 1'b1) Q = D; else if (CLK !== 1'b0 && Q !== D) Q = 1'bx;
endmodule

module DHLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(*) if (CLK === 1'b1) Q = D; else if (CLK !== 1'b0 && Q !== D) Q = 1'bx;
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(*) if (CLK === 1'b0) Q = D; else if (CLK !== 1'b1 && Q !== D) Q = 1'bx;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(*) if (CLK === 1'b0) Q = D; else if (CLK !== 1'b1 && Q !== D) Q = 1'bx;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(*) if (CLK === 1'b0) Q = D; else if (CLK !== 1'b1 && Q !== D) Q = 1'bx;
endmodule

// CLOCK GATES
// The enable is taken while CLK is low, so GCLK cannot glitch. An unknown clock leaves the
// latch unknown unless its input already matches.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (CLK === 1'b0) enable = ENA | SE; else if (CLK !== 1'b1 && enable !== (ENA | SE)) enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (CLK === 1'b0) enable = ENA | SE; else if (CLK !== 1'b1 && enable !== (ENA | SE)) enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (CLK === 1'b0) enable = ENA | SE; else if (CLK !== 1'b1 && enable !== (ENA | SE)) enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (CLK === 1'b0) enable = ENA | SE; else if (CLK !== 1'b1 && enable !== (ENA | SE)) enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (CLK === 1'b0) enable = ENA | SE; else if (CLK !== 1'b1 && enable !== (ENA | SE)) enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (CLK === 1'b0) enable = ENA | SE; else if (CLK !== 1'b1 && enable !== (ENA | SE)) enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (CLK === 1'b0) enable = ENA | SE; else if (CLK !== 1'b1 && enable !== (ENA | SE)) enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (CLK === 1'b0) enable = ENA | SE; else if (CLK !== 1'b1 && enable !== (ENA | SE)) enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (CLK === 1'b0) enable = ENA | SE; else if (CLK !== 1'b1 && enable !== (ENA | SE)) enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (CLK === 1'b0) enable = ENA | SE; else if (CLK !== 1'b1 && enable !== (ENA | SE)) enable = 1'bx;
  assign GCLK = CLK & enable;
endmodule
