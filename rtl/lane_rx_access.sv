// Register access in the lane clock domain

module lane_rx_access
  import agg_pkg::*;
(
  input  logic                    clk,
  input  logic                    hold,

  // Request from the core side, held until acknowledged
  input  logic                    request,
  input  logic                    request_sched,
  input  logic                    request_write,
  input  logic [5:0]              request_index,
  input  logic [20:0]             request_wdata,
  output logic                    ack,
  output logic [31:0]             result,

  // Schedule table
  output logic                    sched_request,
  output logic                    sched_write,
  output logic [5:0]              sched_slot,
  output logic [20:0]             sched_wdata,
  input  logic                    sched_grant,
  input  logic [20:0]             sched_rdata,

  // Drop counters
  output logic [CONTEXT_BITS-1:0] drop_select,
  input  logic [31:0]             drop_value,
  input  logic                    drop_busy
);

  logic request_seen;
  logic waiting;
  logic sched_read;
  logic index_taken;
  logic answer_sched;
  logic answer_drops;
  logic [CONTEXT_BITS-1:0] drop_index;

  sync_bit u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_seen)
  );

  // Serve one request per handshake
  assign waiting = request_seen && !ack && !sched_read;
  assign sched_request = waiting && request_sched;
  assign sched_write = request_write;
  assign sched_slot = request_index;
  assign sched_wdata = request_wdata;
  assign drop_select = drop_index;

  // Take the drop counter's index into the lane domain once the request is
  // seen: the index is held by the handshake, and a register here keeps the
  // core-side address off the counters' shared incrementer
  always_ff @(posedge clk) begin
    if (hold) begin
      index_taken <= 1'b0;
      drop_index <= '0;
    end else begin
      index_taken <= request_seen;
      if (request_seen && !index_taken) begin
        drop_index <= request_index[CONTEXT_BITS-1:0];
      end
    end
  end

  assign answer_sched = !hold && sched_read;
  assign answer_drops = !hold && waiting && index_taken && !request_sched && !drop_busy;

  always_ff @(posedge clk) begin
    if (hold) begin
      sched_read <= 1'b0;
      ack <= 1'b0;
    end else begin
      sched_read <= sched_request && sched_grant;
      if (answer_sched || answer_drops) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // The core side can see the answer before it sees an rx reset that follows,
  // so the result has no reset and stands until the next answer
  always_ff @(posedge clk) begin
    if (answer_sched) begin
      result <= {11'd0, sched_rdata};
    end else if (answer_drops) begin
      result <= drop_value;
    end
  end

endmodule
