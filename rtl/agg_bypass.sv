// Bypass queue and safety port

module agg_bypass
  import agg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Strobe accounting
  input  logic        strobe_issued,
  input  logic        return_expected,
  output logic        bypass_credit,

  // Returned bypass entry, ahead of the multiplexer register
  input  logic        bypass_valid,
  input  logic        bypass_full,
  input  logic [63:0] bypass_data,
  input  logic [31:0] entry_high,

  // Safety port
  output logic        safety_valid,
  output logic [31:0] safety_data
);

  localparam int DEPTH = BYPASS_QUEUE_ENTRIES;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [63:0]             queue_data [DEPTH];
  logic [DEPTH-1:0]        queue_full;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   queue_count;
  logic [2:0]              in_flight;
  logic                    queue_empty;
  logic                    high_pending;
  logic                    high_from_queue;
  logic                    direct;
  logic                    push;
  logic                    head_start;
  logic                    pop;
  logic [63:0]             head_data;
  logic                    head_full;

  assign queue_empty = queue_count == '0;

  // Select the head as an AND-OR over the decoded read pointer
  always_comb begin
    head_data = '0;
    head_full = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        head_data |= queue_data[index];
        head_full |= queue_full[index];
      end
    end
  end

  // Pick the next safety word
  assign direct = bypass_valid && queue_empty && !high_pending;
  assign push = bypass_valid && !direct;
  assign head_start = !queue_empty && !high_pending;
  assign pop = (high_pending && high_from_queue) || (head_start && !head_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      safety_valid <= 1'b0;
      high_pending <= 1'b0;
      high_from_queue <= 1'b0;
    end else begin
      safety_valid <= high_pending || direct || head_start;
      if (high_pending) begin
        high_pending <= 1'b0;
      end else if (direct) begin
        high_pending <= bypass_full;
        high_from_queue <= 1'b0;
      end else if (head_start) begin
        high_pending <= head_full;
        high_from_queue <= 1'b1;
      end
    end
  end

  // The high half of a direct entry comes from the multiplexer register
  always_ff @(posedge clk) begin
    if (high_pending) begin
      safety_data <= high_from_queue ? head_data[63:32] : entry_high;
    end else if (direct) begin
      safety_data <= bypass_data[31:0];
    end else if (head_start) begin
      safety_data <= head_data[31:0];
    end
  end

  // Queue in return order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // Each entry has its own clock gate in place of a hold multiplexer
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored_data;
    logic        stored_full;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= bypass_data;
      stored_full <= bypass_full;
    end

    assign queue_data[index] = stored_data;
    assign queue_full[index] = stored_full;
  end

  // Count strobes until their return is resolved. A strobe is allowed only
  // while the queue has room for it and for every strobe still in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(strobe_issued) - 3'(return_expected);
    end
  end

  assign bypass_credit = 6'(in_flight) + 6'(queue_count) + 6'(strobe_issued) < 6'(DEPTH);

endmodule
