// Glitch-free clock mux

module clock_mux_glitch_free (
  input  logic clk0,
  input  logic clk1,
  input  logic rst_n,
  input  logic select,
  output logic clk_out
);

  logic [1:0] enable0_sync;
  logic [1:0] enable1_sync;
  logic       gated0;
  logic       gated1;

  // Enable input 0 once input 1 is off
  always_ff @(posedge clk0 or negedge rst_n) begin
    if (!rst_n) begin
      enable0_sync <= 2'b00;
    end else begin
      enable0_sync <= {enable0_sync[0], !select && !enable1_sync[1]};
    end
  end

  // Enable input 1 once input 0 is off
  always_ff @(posedge clk1 or negedge rst_n) begin
    if (!rst_n) begin
      enable1_sync <= 2'b00;
    end else begin
      enable1_sync <= {enable1_sync[0], select && !enable0_sync[1]};
    end
  end

  clock_gate u_gate0 (
    .clk(clk0),
    .enable(enable0_sync[1]),
    .test_enable(1'b0),
    .gated_clk(gated0)
  );

  clock_gate u_gate1 (
    .clk(clk1),
    .enable(enable1_sync[1]),
    .test_enable(1'b0),
    .gated_clk(gated1)
  );

  OR2x2_ASAP7_75t_R u_or (
    .A(gated0),
    .B(gated1),
    .Y(clk_out)
  );

endmodule
