// Lane front end

module lane_front
  import agg_pkg::*;
(
  input  logic                    clk,
  input  logic                    hold,
  input  logic [31:0]             phy_data,
  input  logic                    phy_lock,
  input  logic                    sync_enable,

  // Schedule table port
  output logic                    sched_enable,
  output logic                    sched_write,
  output logic [5:0]              sched_addr,
  output logic [20:0]             sched_wdata,
  input  logic [20:0]             sched_rdata,

  // Register access to the schedule table
  input  logic                    access_request,
  input  logic                    access_write,
  input  logic [5:0]              access_slot,
  input  logic [20:0]             access_wdata,
  output logic                    access_grant,

  // Slot check
  input  logic                    crc_match,

  // Descrambled word and its place in the superframe
  output logic [31:0]             word,
  output logic                    word_header,
  output logic                    word_payload,
  output logic                    word_first,
  output logic                    word_last,
  output logic                    word_trailer,
  output logic                    word_idle,
  output logic [CONTEXT_BITS-1:0] slot_context,
  output logic                    slot_reserved,
  output logic                    slot_deliver,
  output logic                    delivering,
  output logic                    loss,
  output logic                    in_sync
);

  typedef enum logic [1:0] {
    IDLE,
    HUNT,
    CHECK,
    SYNC
  } state_t;

  typedef enum logic [1:0] {
    AT_SYNC,
    AT_HEADER,
    AT_PAYLOAD,
    AT_TRAILER
  } position_t;

  logic [31:0] data_in;
  logic        lock;
  logic        enable;
  state_t      state;
  state_t      state_next;
  position_t   position;
  logic [5:0]  slot;
  logic [7:0]  count;
  logic [7:0]  slot_length;
  logic [30:0] scrambler;
  logic [31:0] keystream;
  logic        active;
  logic        is_sync_word;
  logic        at_sync;
  logic        at_header;
  logic        at_payload;
  logic        at_trailer;
  logic        at_last;
  logic        sync_found;
  logic        sync_missing;
  logic        prefetch;
  logic        prefetch_pending;
  logic [20:0] entry_next;
  logic [20:0] entry;
  logic [5:0]  word_slot;
  logic        header_bad;

  function automatic logic [31:0] next_keystream(input logic [30:0] state_in);
    logic [30:0] lfsr;
    logic [31:0] bits;
    lfsr = state_in;
    for (int i = 31; i >= 0; i--) begin
      bits[i] = lfsr[30] ^ lfsr[27];
      lfsr = {lfsr[29:0], bits[i]};
    end
    return bits;
  endfunction

  // Synchronize lock and sync enable
  sync_bit u_lock_sync (
    .clk(clk),
    .data_in(phy_lock),
    .data_out(lock)
  );

  sync_bit u_enable_sync (
    .clk(clk),
    .data_in(sync_enable),
    .data_out(enable)
  );

  // Register the PHY word
  always_ff @(posedge clk) begin
    if (hold) begin
      data_in <= '0;
    end else begin
      data_in <= phy_data;
    end
  end

  // Place the incoming word
  assign active = state == CHECK || state == SYNC;
  assign is_sync_word = data_in == SYNC_WORD;
  assign at_sync = active && position == AT_SYNC;
  assign at_header = active && position == AT_HEADER;
  assign at_payload = active && position == AT_PAYLOAD;
  assign at_trailer = active && position == AT_TRAILER;
  assign at_last = at_payload && (count == slot_length || slot_length == 8'd0);
  assign sync_found = (state == HUNT || at_sync) && is_sync_word;
  assign sync_missing = at_sync && !is_sync_word;

  // Descramble everything after the sync word
  assign keystream = next_keystream(scrambler);

  always_ff @(posedge clk) begin
    if (hold || sync_found) begin
      scrambler <= SCRAMBLER_SEED;
    end else begin
      scrambler <= keystream[30:0];
    end
  end

  // Count slots and payload words
  always_ff @(posedge clk) begin
    if (hold) begin
      position <= AT_SYNC;
      slot <= '0;
      count <= '0;
    end else if (sync_found) begin
      position <= AT_HEADER;
      slot <= '0;
    end else if (at_header) begin
      position <= AT_PAYLOAD;
      count <= 8'd1;
    end else if (at_payload) begin
      if (at_last) begin
        position <= AT_TRAILER;
      end else begin
        count <= count + 8'd1;
      end
    end else if (at_trailer) begin
      if (slot == 6'(SLOTS - 1)) begin
        position <= AT_SYNC;
      end else begin
        position <= AT_HEADER;
        slot <= slot + 6'd1;
      end
    end
  end

  // Prefetch the next slot's entry, leaving the other cycles to register accesses
  assign prefetch = sync_found || (at_header && slot != 6'(SLOTS - 1));
  assign access_grant = access_request && !prefetch;
  assign sched_enable = prefetch || access_request;
  assign sched_write = !prefetch && access_request && access_write;
  assign sched_addr = prefetch ? (sync_found ? 6'd0 : slot + 6'd1) : access_slot;
  assign sched_wdata = access_wdata;

  always_ff @(posedge clk) begin
    if (hold) begin
      prefetch_pending <= 1'b0;
      entry_next <= '0;
    end else begin
      prefetch_pending <= prefetch;
      if (prefetch_pending) begin
        entry_next <= sched_rdata;
      end
    end
  end

  // Take the slot's entry in its header cycle
  // Slot 0's entry is read in the sync word's cycle, so it is taken straight from the macro.
  assign entry = prefetch_pending ? sched_rdata : entry_next;

  always_ff @(posedge clk) begin
    if (hold) begin
      slot_length <= '0;
      slot_context <= '0;
      slot_reserved <= 1'b0;
      slot_deliver <= 1'b0;
    end else if (at_header) begin
      slot_length <= entry[7:0];
      slot_context <= entry[12:8];
      slot_reserved <= entry[13];
      slot_deliver <= entry[14] && entry[12:8] < CONTEXT_BITS'(CONTEXTS);
    end
  end

  // Pass the descrambled word to the checker and packer
  always_ff @(posedge clk) begin
    if (hold) begin
      word <= '0;
      word_slot <= '0;
      word_header <= 1'b0;
      word_payload <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_trailer <= 1'b0;
      word_idle <= 1'b0;
    end else begin
      word <= data_in ^ keystream;
      word_slot <= slot;
      word_header <= at_header;
      word_payload <= at_payload;
      word_first <= at_payload && count == 8'd1;
      word_last <= at_last;
      word_trailer <= at_trailer;
      word_idle <= state == SYNC && at_sync && is_sync_word;
    end
  end

  // Hunt for sync and hold lock
  assign header_bad = word_header && word[5:0] != word_slot;

  always_comb begin
    state_next = state;
    if (!lock || !enable) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          state_next = HUNT;
        end
        HUNT: begin
          if (sync_found) begin
            state_next = CHECK;
          end
        end
        CHECK: begin
          if (header_bad || (word_trailer && !crc_match)) begin
            state_next = HUNT;
          end else if (word_trailer) begin
            state_next = SYNC;
          end
        end
        SYNC: begin
          if (header_bad || sync_missing) begin
            state_next = HUNT;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      state <= IDLE;
      in_sync <= 1'b0;
    end else begin
      state <= state_next;
      in_sync <= state_next == SYNC;
    end
  end

  assign delivering = state == SYNC;
  assign loss = state == SYNC && state_next != SYNC;

endmodule
