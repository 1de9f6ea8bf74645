// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stages;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  // Hold the reset inactive while shifting
  assign rst_out_n = scan_mode | stages[STAGES-1];

endmodule
