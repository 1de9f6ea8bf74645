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
  output logic                    lock_loss,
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

  typedef enum logic [1:0] {
    CHECK_HEADER,
    CHECK_PAYLOAD,
    CHECK_TRAILER
  } check_phase_t;

  localparam int CHECKS = 2;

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
  logic        go;
  logic        hunting;
  logic        compare;
  logic        start;
  logic        pass;
  logic [30:0] pass_scrambler;
  logic        free_index;

  check_phase_t      check_phase [CHECKS];
  logic [CHECKS-1:0] check_busy;
  logic [7:0]        check_count [CHECKS];
  logic [7:0]        check_length [CHECKS];
  logic [30:0]       check_scrambler [CHECKS];
  logic [31:0]       check_keystream [CHECKS];
  logic [31:0]       check_word [CHECKS];
  logic [15:0]       check_crc [CHECKS];
  logic [CHECKS-1:0] check_last;
  logic [CHECKS-1:0] check_pass;
  logic [CHECKS-1:0] check_fail;
  logic [CHECKS-1:0] check_left;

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
  assign active = state == SYNC;
  assign is_sync_word = data_in == SYNC_WORD;
  assign at_sync = active && position == AT_SYNC;
  assign at_header = active && position == AT_HEADER;
  assign at_payload = active && position == AT_PAYLOAD;
  assign at_trailer = active && position == AT_TRAILER;
  assign at_last = at_payload && (count == slot_length || slot_length == 8'd0);
  assign sync_found = at_sync && is_sync_word;
  assign sync_missing = at_sync && !is_sync_word;

  // Descramble everything after the sync word
  assign keystream = next_keystream(scrambler);

  always_ff @(posedge clk) begin
    if (hold || sync_found) begin
      scrambler <= SCRAMBLER_SEED;
    end else if (pass) begin
      scrambler <= pass_scrambler;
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
    end else if (pass) begin
      position <= AT_HEADER;
      slot <= 6'd1;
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
  // A check reads slot 0's entry as it starts, and a passing check slot 1's
  assign prefetch = sync_found || start || pass || (at_header && slot != 6'(SLOTS - 1));
  assign access_grant = access_request && !prefetch;
  assign sched_enable = prefetch || access_request;
  assign sched_write = !prefetch && access_request && access_write;
  assign sched_addr = !prefetch ? access_slot : pass ? 6'd1 : (sync_found || start) ? 6'd0 : slot + 6'd1;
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

  // Check sync candidates
  // A payload word can read as the sync word, so every word is compared while
  // a check runs, and up to two candidates are checked side by side. Each
  // check descrambles slot 0 with its own keystream and CRC.
  assign go = lock && enable;
  assign hunting = state == HUNT || state == CHECK;

  always_comb begin
    for (int i = 0; i < CHECKS; i++) begin
      check_keystream[i] = next_keystream(check_scrambler[i]);
      check_word[i] = data_in ^ check_keystream[i];
      check_last[i] = check_count[i] == check_length[i] || check_length[i] == 8'd0;
      check_pass[i] = check_busy[i] && check_phase[i] == CHECK_TRAILER
                      && check_word[i][15:0] == check_crc[i];
      check_fail[i] = check_busy[i]
                      && ((check_phase[i] == CHECK_HEADER && check_word[i][5:0] != 6'd0)
                          || (check_phase[i] == CHECK_TRAILER && check_word[i][15:0] != check_crc[i]));
      check_left[i] = check_busy[i] && !check_fail[i];
    end
  end

  assign pass = go && hunting && |check_pass;
  assign pass_scrambler = check_pass[0] ? check_keystream[0][30:0] : check_keystream[1][30:0];

  // Compare the word after a bad header in SYNC too
  assign header_bad = word_header && word[5:0] != word_slot;
  assign compare = go && !pass && (hunting || (state == SYNC && header_bad));
  assign start = compare && is_sync_word && !(&check_left);
  assign free_index = check_left[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHECKS; i++) begin
      if (hold || !compare) begin
        check_busy[i] <= 1'b0;
        check_phase[i] <= CHECK_HEADER;
      end else if (start && free_index == 1'(i)) begin
        check_busy[i] <= 1'b1;
        check_phase[i] <= CHECK_HEADER;
      end else if (check_fail[i]) begin
        check_busy[i] <= 1'b0;
      end else if (check_busy[i]) begin
        case (check_phase[i])
          CHECK_HEADER: check_phase[i] <= CHECK_PAYLOAD;
          CHECK_PAYLOAD: if (check_last[i]) check_phase[i] <= CHECK_TRAILER;
          default: check_phase[i] <= CHECK_HEADER;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHECKS; i++) begin
      if (hold) begin
        check_scrambler[i] <= SCRAMBLER_SEED;
        check_count[i] <= '0;
        check_length[i] <= '0;
        check_crc[i] <= CRC_INIT;
      end else if (start && free_index == 1'(i)) begin
        check_scrambler[i] <= SCRAMBLER_SEED;
      end else if (check_busy[i]) begin
        check_scrambler[i] <= check_keystream[i][30:0];
        if (check_phase[i] != CHECK_TRAILER) begin
          check_crc[i] <= crc_step(check_phase[i] == CHECK_HEADER ? CRC_INIT : check_crc[i], check_word[i]);
        end
        if (check_phase[i] == CHECK_HEADER) begin
          check_length[i] <= entry[7:0];
          check_count[i] <= 8'd1;
        end else begin
          check_count[i] <= check_count[i] + 8'd1;
        end
      end
    end
  end

  // Hold lock
  always_comb begin
    state_next = state;
    if (!go) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          state_next = HUNT;
        end
        HUNT, CHECK: begin
          if (pass) begin
            state_next = SYNC;
          end else if (start || |check_left) begin
            state_next = CHECK;
          end else begin
            state_next = HUNT;
          end
        end
        SYNC: begin
          if (header_bad || sync_missing) begin
            state_next = start ? CHECK : HUNT;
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
  assign lock_loss = loss && !lock;

endmodule
