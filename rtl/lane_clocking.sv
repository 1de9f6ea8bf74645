// Lane clocks and resets

module lane_clocking (
  input  logic rx_clk,
  input  logic ref_clk,
  input  logic phy_lock,
  input  logic phy_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic lane_clk,
  output logic rx_rst_n,
  output logic core_reset_n
);

  logic selected_clk;

  // Select the PHY clock once locked
  clock_mux_glitch_free u_lane_clk_mux (
    .clk0(ref_clk),
    .clk1(rx_clk),
    .rst_n(phy_rst_n),
    .select(phy_lock),
    .clk_out(selected_clk)
  );

  // Shift clock in test mode
  clock_mux_test u_lane_test_mux (
    .func_clk(selected_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(lane_clk)
  );

  // Release the rx reset on the lane clock
  reset_sync #(
    .STAGES(3)
  ) u_rx_reset_sync (
    .clk(lane_clk),
    .rst_in_n(phy_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rx_rst_n)
  );

  // Retime the core reset at the partition edge
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

endmodule
