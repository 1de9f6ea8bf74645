// Two-flop synchronizer

module sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stages;

  // Settle over two stages; no reset, since the stages clear within two cycles
  always_ff @(posedge clk) begin
    stages <= {stages[0], data_in};
  end

  assign data_out = stages[1];

endmodule
