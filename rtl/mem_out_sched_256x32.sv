// Output schedule SRAM wrapper

module mem_out_sched_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
