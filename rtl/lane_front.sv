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

  // Descrambled word and its place in the superframe
  output logic [31:0]             word,
  output logic                    word_header,
  output logic                    word_payload,
  output logic                    word_first,
  output logic                    word_last,
  output logic                    word_trailer,
  output logic                    word_idle,
  output logic                    crc_match,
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
  logic [31:0] plain;
  logic [15:0] crc;
  logic        crc_good;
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
  logic        compare;
  logic        restart;
  logic        pass;
  logic        move;
  logic        first_busy;
  logic        first_fail;
  logic        first_left;
  logic        first_start;
  logic        second_busy;
  logic        second_header;
  logic        second_fail;
  logic        second_left;
  logic        second_start;
  logic        second_last;
  logic [30:0] second_scrambler;
  logic [31:0] second_keystream;
  logic [31:0] second_word;
  logic [15:0] second_crc;
  logic [7:0]  second_count;
  logic [7:0]  second_length;
  position_t   second_position_next;
  logic [7:0]  second_count_next;
  logic [7:0]  second_length_next;
  logic [15:0] second_crc_next;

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
  // In CHECK the frame counters follow the first candidate through slot 0.
  assign active = state == CHECK || state == SYNC;
  assign is_sync_word = data_in == SYNC_WORD;
  assign at_sync = active && position == AT_SYNC;
  assign at_header = active && position == AT_HEADER;
  assign at_payload = active && position == AT_PAYLOAD;
  assign at_trailer = active && position == AT_TRAILER;
  assign at_last = at_payload && (count == slot_length || slot_length == 8'd0);
  assign sync_found = state == SYNC && at_sync && is_sync_word;
  assign sync_missing = at_sync && !is_sync_word;
  assign restart = sync_found || first_start;

  // Descramble everything after the sync word
  assign keystream = next_keystream(scrambler);
  assign plain = data_in ^ keystream;

  always_ff @(posedge clk) begin
    if (hold || restart) begin
      scrambler <= SCRAMBLER_SEED;
    end else if (move) begin
      scrambler <= second_keystream[30:0];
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
    end else if (restart) begin
      position <= AT_HEADER;
      slot <= '0;
    end else if (move) begin
      position <= second_position_next;
      slot <= '0;
      count <= second_count_next;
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

  // Check each slot's CRC
  // The check runs on the incoming word, so a candidate is judged at its
  // trailer, and the packer takes the registered verdict with the word.
  assign crc_good = crc == plain[15:0];

  always_ff @(posedge clk) begin
    if (hold) begin
      crc <= CRC_INIT;
      crc_match <= 1'b0;
    end else begin
      crc_match <= crc_good;
      if (move) begin
        crc <= second_crc_next;
      end else if (at_header || at_payload) begin
        crc <= crc_step(at_header ? CRC_INIT : crc, plain);
      end
    end
  end

  // Prefetch the next slot's entry, leaving the other cycles to register accesses
  // Every candidate reads slot 0's entry as it starts, and the one that passes
  // reads slot 1's in its trailer cycle.
  assign prefetch = restart || second_start || pass || (state == SYNC && at_header && slot != 6'(SLOTS - 1));
  assign access_grant = access_request && !prefetch;
  assign sched_enable = prefetch || access_request;
  assign sched_write = !prefetch && access_request && access_write;
  assign sched_addr = !prefetch ? access_slot : pass ? 6'd1 : (restart || second_start) ? 6'd0 : slot + 6'd1;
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
    end else if (move) begin
      slot_length <= second_length_next;
    end else if (at_header) begin
      slot_length <= entry[7:0];
      slot_context <= entry[12:8];
      slot_reserved <= entry[13];
      slot_deliver <= entry[14] && entry[12:8] < CONTEXT_BITS'(CONTEXTS);
    end
  end

  // Pass the descrambled word to the packer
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
      word <= plain;
      word_slot <= slot;
      word_header <= at_header;
      word_payload <= at_payload;
      word_first <= at_payload && count == 8'd1;
      word_last <= at_last;
      word_trailer <= at_trailer;
      word_idle <= sync_found;
    end
  end

  // Check sync candidates
  // A payload word can read as the sync word, so every word is compared while
  // a check runs, and up to two candidates are checked side by side. The
  // frame counters and CRC check the first. The second has its own keystream,
  // length and CRC, and takes the first one's place when that one fails.
  assign go = lock && enable;
  assign first_busy = state == CHECK;
  assign first_fail = first_busy && ((at_header && plain[5:0] != 6'd0) || (at_trailer && !crc_good));
  assign pass = go && first_busy && at_trailer && crc_good;
  assign first_left = first_busy && !first_fail && !pass;

  assign second_keystream = next_keystream(second_scrambler);
  assign second_word = data_in ^ second_keystream;
  assign second_last = second_count == second_length || second_length == 8'd0;
  assign second_fail = second_busy && second_header && second_word[5:0] != 6'd0;
  assign second_left = second_busy && !second_fail;
  assign move = go && first_fail && second_left;

  // Compare the word after a bad header in SYNC too
  assign header_bad = word_header && word[5:0] != word_slot;
  assign compare = go && !pass && (state == HUNT || state == CHECK || (state == SYNC && header_bad));
  assign first_start = compare && is_sync_word && !first_left && !move;
  assign second_start = compare && is_sync_word && (first_left || move) && (!second_left || move);

  // Advance the second candidate by one word
  always_comb begin
    second_crc_next = crc_step(second_header ? CRC_INIT : second_crc, second_word);
    if (second_header) begin
      second_position_next = AT_PAYLOAD;
      second_count_next = 8'd1;
      second_length_next = entry[7:0];
    end else begin
      second_position_next = second_last ? AT_TRAILER : AT_PAYLOAD;
      second_count_next = second_last ? second_count : second_count + 8'd1;
      second_length_next = second_length;
    end
  end

  always_ff @(posedge clk) begin
    if (hold || !compare) begin
      second_busy <= 1'b0;
      second_header <= 1'b1;
    end else if (second_start) begin
      second_busy <= 1'b1;
      second_header <= 1'b1;
    end else if (second_fail || move) begin
      second_busy <= 1'b0;
    end else if (second_busy) begin
      second_header <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      second_scrambler <= SCRAMBLER_SEED;
      second_count <= '0;
      second_length <= '0;
      second_crc <= CRC_INIT;
    end else if (second_start) begin
      second_scrambler <= SCRAMBLER_SEED;
    end else if (second_busy) begin
      second_scrambler <= second_keystream[30:0];
      second_count <= second_count_next;
      second_length <= second_length_next;
      second_crc <= second_crc_next;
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
          end else if (first_left || move || first_start) begin
            state_next = CHECK;
          end else begin
            state_next = HUNT;
          end
        end
        SYNC: begin
          if (header_bad || sync_missing) begin
            state_next = first_start ? CHECK : HUNT;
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
