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
  logic       enable0_on_n;
  logic       enable0_off_n;
  logic       enable1_on_n;
  logic       enable1_off_n;
  logic       gated0;
  logic       gated1;

  // Reset loads the selected input's enable, so that the clock keeps running
  // and synchronous resets act while rst_n is low. Each gate takes a new
  // enable only while its clock is low, so the load cuts no pulse.
  assign enable0_on_n = rst_n | select;
  assign enable0_off_n = rst_n | !select;
  assign enable1_on_n = rst_n | !select;
  assign enable1_off_n = rst_n | select;

  // Enable input 0 once input 1 is off. The flops hold the inverse of the
  // enable, since the cell gives only QN.
  logic [1:0] enable0_next_n;
  logic [1:0] enable1_next_n;

  assign enable0_next_n[0] = select | enable1_sync[1];
  assign enable0_next_n[1] = !enable0_sync[0];
  assign enable1_next_n[0] = !select | enable0_sync[1];
  assign enable1_next_n[1] = !enable1_sync[0];

  for (genvar stage = 0; stage < 2; stage++) begin : g_stage
    DFFASRHQNx1_ASAP7_75t_R u_enable0 (
      .CLK(clk0),
      .D(enable0_next_n[stage]),
      .RESETN(enable0_on_n),
      .SETN(enable0_off_n),
      .QN(enable0_sync[stage])
    );

    DFFASRHQNx1_ASAP7_75t_R u_enable1 (
      .CLK(clk1),
      .D(enable1_next_n[stage]),
      .RESETN(enable1_on_n),
      .SETN(enable1_off_n),
      .QN(enable1_sync[stage])
    );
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
