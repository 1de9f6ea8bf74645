// Behavioural model of fakeram7_256x32

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [0:255];

  // Write, and read the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
