// ASAP7 cell models for Verilator

// Under Verilator the kit's UDP flop models let the second synchronizer stage
// take the first stage's new value on the same edge, which removes a stage
// from every glitch-free mux. These models update flops with nonblocking
// assignments, as a flop with a positive clock-to-output delay would.

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  // Set wins when both are low, as in the kit model
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule

module OR2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A || B;

endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 && A2) || (B1 && B2);

endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = !A;

endmodule
