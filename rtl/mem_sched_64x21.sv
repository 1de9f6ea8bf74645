// Lane schedule SRAM wrapper

module mem_sched_64x21 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  fakeram7_64x21 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
