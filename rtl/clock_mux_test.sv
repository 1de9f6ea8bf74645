// Test clock mux

module clock_mux_test (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(func_clk),
    .A2(scan_mode_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk_out)
  );

endmodule
