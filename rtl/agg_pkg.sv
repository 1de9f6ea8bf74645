// Newmarket-AGG shared definitions

package agg_pkg;

  // Stream contexts per lane
  localparam int CONTEXTS = 22;
  localparam int CONTEXT_BITS = 5;

  // Line format
  localparam logic [31:0] SYNC_WORD = 32'h1ACF_FC1D;
  localparam int SLOTS = 64;
  localparam logic [30:0] SCRAMBLER_SEED = 31'h7FFF_FFFF;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // Slot CRC-16 over one word, bit 31 first
  function automatic logic [15:0] crc_step(input logic [15:0] crc_in, input logic [31:0] data);
    logic [15:0] value;
    logic        feedback;
    value = crc_in;
    for (int i = 31; i >= 0; i--) begin
      feedback = value[15] ^ data[i];
      value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  // Keystream word from the scrambler state, and the next state in [30:0]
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

  // Elastic buffer entry kinds
  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_BYPASS = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  // Elastic buffer tag fields
  localparam int TAG_KIND = 0;
  localparam int TAG_CONTEXT = 2;
  localparam int TAG_SLOT_END = 7;
  localparam int TAG_FLAGS = 8;
  localparam int TAG_KEEP = 12;
  localparam int TAG_ERROR = 14;

  // Line flag bits
  localparam int FLAG_FRAME_START = 0;
  localparam int FLAG_FRAME_END = 1;
  localparam int FLAG_LINE_START = 2;
  localparam int FLAG_LINE_END = 3;

  // Elastic buffer depth and marks
  localparam int EB_ADDR_BITS = 7;
  localparam int EB_ENTRIES = 128;
  localparam logic [6:0] LOW_MARK_RESET = 7'd4;
  localparam logic [6:0] HIGH_MARK_RESET = 7'd96;
  localparam int DRAIN_IDLE_CYCLES = 64;

  // Output schedule and staging
  localparam int OUT_SLOTS = 256;
  localparam int STAGE_ENTRIES = 256;
  localparam int BYPASS_QUEUE_ENTRIES = 16;

  // Hub identification
  localparam logic [31:0] HUB_ID = 32'h4E4D_4147;

endpackage
