// Output schedule tables

module agg_out_sched (
  input  logic        clk,
  input  logic        rst_n,

  // Active entry, read at the slot counter
  output logic [31:0] active_entry,
  output logic        active_table,

  // Swap at the next wrap
  input  logic        swap_request,
  output logic        swap_done,

  // Register access to the inactive table
  input  logic        access_enable,
  input  logic        access_write,
  input  logic [7:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata
);

  logic [7:0]  slot;
  logic        swap_pending;
  logic        read_table;
  logic [1:0]  table_enable;
  logic [1:0]  table_write;
  logic [7:0]  table_addr [2];
  logic [31:0] table_rdata [2];

  // Slot counter and swap at the wrap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      active_table <= 1'b0;
      swap_pending <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      slot <= slot + 8'd1;
      swap_done <= swap_pending && slot == 8'd255;
      if (swap_pending && slot == 8'd255) begin
        active_table <= !active_table;
        swap_pending <= 1'b0;
      end else if (swap_request) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // The active table is read every cycle, the other one only by registers
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (active_table == 1'(index)) begin
        table_enable[index] = 1'b1;
        table_write[index] = 1'b0;
        table_addr[index] = slot;
      end else begin
        table_enable[index] = access_enable;
        table_write[index] = access_write;
        table_addr[index] = access_index;
      end
    end
  end

  mem_out_sched_256x32 u_table0 (
    .clk(clk),
    .enable(table_enable[0]),
    .write(table_write[0]),
    .addr(table_addr[0]),
    .wdata(access_wdata),
    .rdata(table_rdata[0])
  );

  mem_out_sched_256x32 u_table1 (
    .clk(clk),
    .enable(table_enable[1]),
    .write(table_write[1]),
    .addr(table_addr[1]),
    .wdata(access_wdata),
    .rdata(table_rdata[1])
  );

  // Remember which table the last edge read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_table <= 1'b0;
    end else begin
      read_table <= active_table;
    end
  end

  assign active_entry = table_rdata[read_table];

  // Register the inactive table's word beside the macros
  always_ff @(posedge clk) begin
    access_rdata <= table_rdata[!read_table];
  end

endmodule
