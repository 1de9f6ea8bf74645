// Register port handshake

module agg_reg_port (
  // Register port, cfg domain
  input  logic        register_clk,
  input  logic        register_reset_n,
  input  logic        register_core_reset_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Access in the core domain
  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        access_start,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata
);

  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        held_write;
  logic [15:2] held_addr;
  logic [31:0] held_wdata;
  logic        take;
  logic        done;

  // Take a request once the previous handshake has returned to zero
  assign take = cfg_req && !cfg_ack && !request && !acknowledge_seen;

  // An acknowledge that arrives during a core reset belongs to an access the
  // reset has undone, so it is ignored and the request stays up to be served
  // again. The reset is at least 40 ns, long enough for that acknowledge to
  // fall before the register side's copy of the reset is released.
  assign done = request && acknowledge_seen && register_core_reset_n;

  always_ff @(posedge register_clk) begin
    if (!register_reset_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (done) begin
        request <= 1'b0;
      end
      if (done) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Hold the access for the core domain. These registers have no reset, so
  // a cfg reset never changes a word that the core side may be sampling.
  always_ff @(posedge register_clk) begin
    if (take) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr[15:2];
      held_wdata <= cfg_wdata;
    end
  end

  // Read data is stable while the core acknowledge is seen
  always_ff @(posedge register_clk) begin
    if (done) begin
      cfg_rdata <= response_rdata;
    end
  end

  sync_bit u_request_sync (
    .clk(core_clk),
    .data_in(request),
    .data_out(request_seen)
  );

  sync_bit u_acknowledge_sync (
    .clk(register_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // Core side: serve, acknowledge, and wait for the request to fall
  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t state;
  logic   withdrawn;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
      withdrawn <= 1'b0;
      access_start <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_start <= 1'b0;
      case (state)
        IDLE: begin
          if (request_seen) begin
            access_start <= 1'b1;
            withdrawn <= 1'b0;
            state <= BUSY;
          end
        end
        BUSY: begin
          // A cfg reset withdraws the request. The access still completes,
          // but it is not acknowledged.
          if (!request_seen) begin
            withdrawn <= 1'b1;
          end
          if (response_valid) begin
            if (withdrawn || !request_seen) begin
              state <= IDLE;
            end else begin
              acknowledge <= 1'b1;
              state <= DONE;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_seen) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

endmodule
