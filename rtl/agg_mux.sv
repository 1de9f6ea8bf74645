// Lane strobes and return multiplexer

module agg_mux
  import agg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Active output schedule entry, straight from the table
  input  logic [2:0]              schedule_entry,
  input  logic                    run,
  input  logic                    bypass_credit,
  output logic                    strobe_issued,
  output logic                    return_expected,

  // Lane channels
  output logic [3:0]              rd_strobe,
  input  logic [3:0]              ret_valid,
  input  logic [1:0]              ret_kind [4],
  input  logic [63:0]             ret_data [4],
  input  logic [1:0]              ret_keep [4],
  input  logic [3:0]              ret_flags [4],
  input  logic [3:0]              ret_error,
  input  logic [CONTEXT_BITS-1:0] ret_context [4],
  input  logic [7:0]              ret_stream_id [4],

  // Returned bypass entry, ahead of the multiplexer register
  output logic                    bypass_valid,
  output logic                    bypass_full,
  output logic [63:0]             bypass_data,

  // Multiplexer register
  output logic                    entry_valid,
  output logic                    entry_abort,
  output logic [63:0]             entry_data,
  output logic [7:0]              entry_stream_id,
  output logic [3:0]              entry_flags,
  output logic [1:0]              entry_keep,
  output logic                    entry_error,
  output logic [1:0]              entry_lane,
  output logic [CONTEXT_BITS-1:0] entry_context
);

  // Strobe register (edge 2)
  logic       strobe_valid;
  logic [1:0] strobe_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_valid <= 1'b0;
    end else begin
      strobe_valid <= schedule_entry[2] && run && bypass_credit;
    end
  end

  always_ff @(posedge clk) begin
    strobe_lane <= schedule_entry[1:0];
  end

  assign strobe_issued = strobe_valid;

  // Channel registers toward the lanes (edge 3)
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        rd_strobe[lane] <= 1'b0;
      end else begin
        rd_strobe[lane] <= strobe_valid && strobe_lane == 2'(lane);
      end
    end
  end

  // Track each strobe to the edge its return is in a channel register
  logic [4:0] return_pipeline;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_pipeline <= '0;
    end else begin
      return_pipeline <= {return_pipeline[3:0], |rd_strobe};
    end
  end

  assign return_expected = return_pipeline[4];

  // Channel registers from the lanes (edge 8)
  logic [3:0]              channel_valid;
  logic [1:0]              channel_kind [4];
  logic [63:0]             channel_data [4];
  logic [1:0]              channel_keep [4];
  logic [3:0]              channel_flags [4];
  logic [3:0]              channel_error;
  logic [CONTEXT_BITS-1:0] channel_context [4];
  logic [7:0]              channel_stream_id [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else begin
      channel_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    channel_kind <= ret_kind;
    channel_data <= ret_data;
    channel_keep <= ret_keep;
    channel_flags <= ret_flags;
    channel_error <= ret_error;
    channel_context <= ret_context;
    channel_stream_id <= ret_stream_id;
  end

  // Select the one lane that returned, by its valid bit
  logic                    select_valid;
  logic [1:0]              select_kind;
  logic [63:0]             select_data;
  logic [1:0]              select_keep;
  logic [3:0]              select_flags;
  logic                    select_error;
  logic [CONTEXT_BITS-1:0] select_context;
  logic [7:0]              select_stream_id;
  logic [1:0]              select_lane;

  always_comb begin
    select_valid = |channel_valid;
    select_kind = '0;
    select_data = '0;
    select_keep = '0;
    select_flags = '0;
    select_error = 1'b0;
    select_context = '0;
    select_stream_id = '0;
    select_lane = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (channel_valid[lane]) begin
        select_kind |= channel_kind[lane];
        select_data |= channel_data[lane];
        select_keep |= channel_keep[lane];
        select_flags |= channel_flags[lane];
        select_error |= channel_error[lane];
        select_context |= channel_context[lane];
        select_stream_id |= channel_stream_id[lane];
        select_lane |= 2'(lane);
      end
    end
  end

  assign bypass_valid = select_valid && select_kind == KIND_BYPASS;
  assign bypass_full = select_keep[1];
  assign bypass_data = select_data;

  // Multiplexer register (edge 9), staging payload and abort entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= select_valid && (select_kind == KIND_PAYLOAD || select_kind == KIND_ABORT);
    end
  end

  always_ff @(posedge clk) begin
    entry_abort <= select_kind == KIND_ABORT;
    entry_data <= select_data;
    entry_stream_id <= select_stream_id;
    entry_flags <= select_flags;
    entry_keep <= select_keep;
    entry_error <= select_error;
    entry_lane <= select_lane;
    entry_context <= select_context;
  end

endmodule
