// Core and register clocks and resets

module agg_clocking (
  input  logic core_a_clk,
  input  logic core_b_clk,
  input  logic core_clk_sel,
  input  logic core_rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic core_clk,
  output logic core_reset_n,
  output logic register_clk,
  output logic register_reset_n,
  output logic register_core_reset_n
);

  logic core_source_clk;

  // Core source select
  clock_mux_glitch_free u_core_clk_mux (
    .clk0(core_a_clk),
    .clk1(core_b_clk),
    .rst_n(core_rst_n),
    .select(core_clk_sel),
    .clk_out(core_source_clk)
  );

  // Shift clock on the core tree
  clock_mux_test u_core_test_mux (
    .func_clk(core_source_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clk)
  );

  // Shift clock on the register port
  clock_mux_test u_cfg_test_mux (
    .func_clk(cfg_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(register_clk)
  );

  // Reset release in each domain
  reset_sync #(
    .STAGES(3)
  ) u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_n)
  );

  reset_sync #(
    .STAGES(3)
  ) u_cfg_reset_sync (
    .clk(register_clk),
    .rst_in_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(register_reset_n)
  );

  // Core reset as the register port sees it, asserted at once
  reset_sync #(
    .STAGES(3)
  ) u_core_reset_register_sync (
    .clk(register_clk),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(register_core_reset_n)
  );

endmodule
