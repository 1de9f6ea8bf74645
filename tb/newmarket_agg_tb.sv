// Newmarket-AGG top-level bench
`timescale 1ns / 1ps

module newmarket_agg_tb;
  import agg_pkg::*;

  localparam int MAX_WORDS = 1 << 15;
  localparam int MAX_EXPECTED = 1 << 15;
  localparam int MAX_OPS = 4096;
  localparam int MAX_ERRORS = 5;

  // Script opcodes, as model/scenario.py writes them
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_PHASE = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_START = 8'h04;
  localparam logic [7:0] OP_WAIT_HOLD = 8'h05;
  localparam logic [7:0] OP_WAIT_WORD = 8'h06;
  localparam logic [7:0] OP_BEFORE = 8'h07;
  localparam logic [7:0] OP_WAIT_NS = 8'h08;
  localparam logic [7:0] OP_READY = 8'h09;
  localparam logic [7:0] OP_DRAIN = 8'h0A;
  localparam logic [7:0] OP_LANE_CLOCK = 8'h0B;
  localparam logic [7:0] OP_CORE_SEL = 8'h0C;
  localparam logic [7:0] OP_BOOT = 8'h0D;
  localparam logic [7:0] OP_ASSERT = 8'h0E;
  localparam logic [7:0] OP_RELEASE = 8'h0F;
  localparam logic [7:0] OP_PULSE = 8'h10;
  localparam logic [7:0] OP_CORE_RESET = 8'h11;
  localparam logic [7:0] OP_SWAP = 8'h12;
  localparam logic [7:0] OP_COUNTERS = 8'h13;
  localparam logic [7:0] OP_THROUGHPUT = 8'h14;
  localparam logic [7:0] OP_LATENCY = 8'h15;
  localparam logic [7:0] OP_BYPASS_WINDOW = 8'h16;
  localparam logic [7:0] OP_BURST = 8'h17;
  localparam logic [7:0] OP_FIRST_MARK = 8'h18;
  localparam logic [7:0] OP_FIRST_GAP = 8'h19;
  localparam logic [7:0] OP_SAFETY_RUN = 8'h1A;
  localparam logic [7:0] OP_CUT_ACCESS = 8'h1B;
  localparam logic [7:0] OP_RESET_READ = 8'h1C;
  localparam logic [7:0] OP_TEST_MODE = 8'h1D;
  localparam logic [7:0] OP_FREEZE = 8'h1E;
  localparam logic [7:0] OP_DELIVERED = 8'h1F;
  localparam logic [7:0] OP_RESET_REQUEST = 8'h20;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;

  // Entry classes, which say what the bench accepts for a missing entry
  localparam int EXACT = 0;
  localparam int EB_DROP = 1;
  localparam int STAGE_DROP = 2;
  localparam int CUT = 3;

  // Clocks
  logic core_a_clk = 1'b0;
  logic core_b_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rx_clk [4];
  logic ref_clk [4];
  real core_a_period_ns = 1.0;
  real core_b_period_ns = 2.0;
  real cfg_period_ns = 10.0;
  real rx_period_ns [4] = '{2.5, 2.5, 2.5, 2.5};
  real ref_period_ns [4] = '{2.5, 2.5, 2.5, 2.5};
  bit clocks_on = 1'b0;

  // Lane clocks share one phase unless a run asks for spread phases. Every
  // distinct edge time costs an evaluation, so only some runs spread them.
  bit spread_phases = 1'b0;

  // Design ports
  logic [31:0] phy_data [4];
  logic phy_lock [4];
  logic phy_rst_n [4];
  logic isp_valid;
  logic isp_ready;
  logic [63:0] isp_data;
  logic [7:0] isp_stream_id;
  logic [3:0] isp_line_flags;
  logic [1:0] isp_keep;
  logic isp_error;
  logic safety_valid;
  logic [31:0] safety_data;
  logic cfg_rst_n;
  logic cfg_req;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic core_clk_sel;
  logic core_rst_n;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [19:0] scan_out;

  newmarket_agg dut (
    .phy0_rx_clk(rx_clk[0]), .phy0_ref_clk(ref_clk[0]), .phy0_data(phy_data[0]),
    .phy0_lock(phy_lock[0]), .phy0_rst_n(phy_rst_n[0]),
    .phy1_rx_clk(rx_clk[1]), .phy1_ref_clk(ref_clk[1]), .phy1_data(phy_data[1]),
    .phy1_lock(phy_lock[1]), .phy1_rst_n(phy_rst_n[1]),
    .phy2_rx_clk(rx_clk[2]), .phy2_ref_clk(ref_clk[2]), .phy2_data(phy_data[2]),
    .phy2_lock(phy_lock[2]), .phy2_rst_n(phy_rst_n[2]),
    .phy3_rx_clk(rx_clk[3]), .phy3_ref_clk(ref_clk[3]), .phy3_data(phy_data[3]),
    .phy3_lock(phy_lock[3]), .phy3_rst_n(phy_rst_n[3]),
    .isp_valid(isp_valid), .isp_ready(isp_ready), .isp_data(isp_data),
    .isp_stream_id(isp_stream_id), .isp_line_flags(isp_line_flags),
    .isp_keep(isp_keep), .isp_error(isp_error),
    .safety_valid(safety_valid), .safety_data(safety_data),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .cfg_req(cfg_req),
    .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .core_a_clk(core_a_clk), .core_b_clk(core_b_clk),
    .core_clk_sel(core_clk_sel), .core_rst_n(core_rst_n),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  string case_dir;
  bit case_named = 1'b0;
  int unsigned seed = 1;
  int errors = 0;
  logic [127:0] script [MAX_OPS];
  logic [127:0] expected [MAX_EXPECTED];

  // Failure reporting
  function automatic string now();
    return $sformatf("[%0.3f ns]", $realtime);
  endfunction

  task automatic fail(input string message);
    $display("%s ERROR %s", now(), message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("%s stopping after %0d errors", now(), errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Free-running clocks with a fractional period
  initial begin
    real edge_ns;
    wait (clocks_on);
    edge_ns = $realtime + 0.137;
    forever begin
      edge_ns += core_a_period_ns / 2.0;
      #(edge_ns - $realtime);
      core_a_clk = ~core_a_clk;
    end
  end

  initial begin
    real edge_ns;
    wait (clocks_on);
    edge_ns = $realtime + 0.311;
    forever begin
      edge_ns += core_b_period_ns / 2.0;
      #(edge_ns - $realtime);
      core_b_clk = ~core_b_clk;
    end
  end

  initial begin
    real edge_ns;
    wait (clocks_on);
    edge_ns = $realtime + 0.523;
    forever begin
      edge_ns += cfg_period_ns / 2.0;
      #(edge_ns - $realtime);
      cfg_clk = ~cfg_clk;
    end
  end

  // Lane feeders, one word on each falling edge of rx_clk. A paused feeder
  // holds its word, as the PHY must while the lanes are in test mode.
  int presented [4];
  bit feeding [4];
  bit words_loaded [4];
  bit feed_paused = 1'b0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [35:0] words [MAX_WORDS];

    initial begin
      real edge_ns;
      rx_clk[lane] = 1'b0;
      wait (clocks_on);
      edge_ns = $realtime + 0.05 + (spread_phases ? 0.29 * lane + ($urandom % 1000) / 1000.0 : 0.0);
      forever begin
        edge_ns += rx_period_ns[lane] / 2.0;
        #(edge_ns - $realtime);
        rx_clk[lane] = ~rx_clk[lane];
      end
    end

    initial begin
      real edge_ns;
      ref_clk[lane] = 1'b0;
      wait (clocks_on);
      edge_ns = $realtime + 0.05 + (spread_phases ? 0.71 + 0.17 * lane + ($urandom % 1000) / 1000.0 : 0.0);
      forever begin
        edge_ns += ref_period_ns[lane] / 2.0;
        #(edge_ns - $realtime);
        ref_clk[lane] = ~ref_clk[lane];
      end
    end

    initial begin
      string path;
      int file;
      phy_data[lane] = '0;
      phy_lock[lane] = 1'b0;
      presented[lane] = 0;
      feeding[lane] = 1'b0;
      for (int index = 0; index < MAX_WORDS; index++) words[index] = '0;
      wait (case_named);
      path = $sformatf("%s/lane%0d.hex", case_dir, lane);
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", path));
      end else begin
        $fclose(file);
        $readmemh(path, words);
      end
      words_loaded[lane] = 1'b1;
    end

    always @(negedge rx_clk[lane]) begin
      if (feed_paused) begin
        // Hold the word
      end else if (feeding[lane]) begin
        if (presented[lane] >= MAX_WORDS) begin
          fail($sformatf("lane %0d ran past its stimulus", lane));
          feeding[lane] = 1'b0;
        end else begin
          phy_data[lane] = words[presented[lane]][31:0];
          phy_lock[lane] = words[presented[lane]][32];
          if (words[presented[lane]][33]) feeding[lane] = 1'b0;
          presented[lane]++;
        end
      end else begin
        phy_data[lane] = '0;
      end
    end
  end

  // Count edges of the selected source from the release of core_rst_n, since
  // core_clk runs through reset
  bit use_core_b = 1'b0;
  bit tracking = 1'b0;
  longint source_edges = 0;
  bit monitor_on = 1'b0;

  always @(posedge core_a_clk) if (!use_core_b && core_rst_n) source_edges++;
  always @(posedge core_b_clk) if (use_core_b && core_rst_n) source_edges++;

  function automatic longint core_edge();
    return source_edges;
  endfunction

  // Output schedule as written, and which table each slot reads
  logic [31:0] shadow [2][256];
  int active_table = 0;
  int previous_table = 0;
  longint swap_slot = 0;

  function automatic logic [31:0] schedule_entry(longint slot);
    int table_index;
    table_index = slot >= swap_slot ? active_table : previous_table;
    return shadow[table_index][int'(slot % 256)];
  endfunction

  // Scoreboard state
  int stream_queue [256][$];
  int bypass_queue [4][$];
  bit context_used [4][32];
  bit context_bypass [4][32];
  longint offered_words = 0;

  bit lost [4][32];
  bit stage_lost [4][32];
  int stage_missing [4];
  int eb_missing [4][32];
  longint popped_words [4][32];
  longint popped_frames [4][32];
  longint popped_errors [4][32];
  longint popped_aborts [4][32];
  longint delivered_words [4][32];
  longint delivered_frames [4][32];
  longint delivered_payload = 0;
  longint isp_word_count = 0;
  longint bypass_word_count = 0;
  longint access_count = 0;
  realtime first_delivery [4] = '{-1.0, -1.0, -1.0, -1.0};
  int safety_run = 0;
  int safety_run_longest = 0;

  function automatic int ones(logic [1:0] keep);
    return int'(keep[0]) + int'(keep[1]);
  endfunction

  function automatic string describe(logic [127:0] record);
    return $sformatf("lane %0d ctx %0d kind %0d data %h_%h keep %b flags %b err %b end %b",
                     record[81:80], record[78:74], record[73:72], record[63:32],
                     record[31:0], record[65:64], record[69:66], record[70], record[71]);
  endfunction

  task automatic load_expected();
    string path;
    int file;
    int count;
    path = {case_dir, "/expected.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    for (int index = 0; index < MAX_EXPECTED; index++) expected[index] = '0;
    $readmemh(path, expected);
    count = 0;
    for (int index = 0; index < MAX_EXPECTED && expected[index][127]; index++) begin
      logic [127:0] record;
      int lane;
      int context_id;
      record = expected[index];
      lane = int'(record[81:80]);
      context_id = int'(record[78:74]);
      case (record[73:72])
        KIND_PAYLOAD, KIND_ABORT: begin
          stream_queue[record[89:82]].push_back(index);
          context_used[lane][context_id] = 1'b1;
          if (record[73:72] == KIND_PAYLOAD && record[91:90] == EXACT)
            offered_words += ones(record[65:64]);
        end
        KIND_BYPASS: begin
          bypass_queue[lane].push_back(index);
          context_bypass[lane][context_id] = 1'b1;
        end
        default: ;
      endcase
      count++;
    end
    if (count == 0) fail("no expected entries");
    $display("%s loaded %0d expected entries, %0d payload words offered", now(),
             count, offered_words);
  endtask

  task automatic load_script();
    string path;
    int file;
    path = {case_dir, "/script.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    for (int index = 0; index < MAX_OPS; index++) script[index] = '0;
    $readmemh(path, script);
    if (script[0][127:120] != OP_BOOT) fail("script does not start with a boot");
  endtask

  // Account for an entry dropped at a full buffer or lost to a reset
  task automatic count_missing(int index);
    logic [127:0] record;
    int lane;
    int context_id;
    record = expected[index];
    lane = int'(record[81:80]);
    context_id = int'(record[78:74]);
    case (int'(record[91:90]))
      EB_DROP: begin
        eb_missing[lane][context_id]++;
        lost[lane][context_id] = 1'b1;
      end
      STAGE_DROP: begin
        stage_missing[lane]++;
        stage_lost[lane][context_id] = 1'b1;
        if (record[73:72] == KIND_PAYLOAD) begin
          popped_words[lane][context_id] += ones(record[65:64]);
          popped_frames[lane][context_id] += record[67];
          if (record[71] && record[70]) popped_errors[lane][context_id]++;
        end
      end
      default: ;
    endcase
  endtask

  function automatic bit isp_matches(logic [127:0] record);
    if (record[65:64] != isp_keep || record[69:66] != isp_line_flags) return 1'b0;
    if (record[73:72] == KIND_ABORT) return isp_data == 64'd0;
    if (isp_keep[0] && isp_data[31:0] != record[31:0]) return 1'b0;
    if (isp_keep[1] && isp_data[63:32] != record[63:32]) return 1'b0;
    return 1'b1;
  endfunction

  // One word taken by the ISP
  task automatic isp_transfer();
    int index;
    logic [127:0] record;
    int lane;
    int context_id;
    logic lane_error;
    logic expect_error;
    isp_word_count++;
    forever begin
      if (stream_queue[isp_stream_id].size() == 0) begin
        fail($sformatf("unexpected ISP word: stream %0d data %h keep %b flags %b err %b",
                       isp_stream_id, isp_data, isp_keep, isp_line_flags, isp_error));
        return;
      end
      index = stream_queue[isp_stream_id][0];
      record = expected[index];
      if (isp_matches(record)) break;
      if (record[91:90] == EXACT) begin
        int ahead;
        // Look further on for the word, unless it is an abort, which all look alike
        ahead = isp_keep == 2'b00 ? 64 : 1;
        while (ahead < stream_queue[isp_stream_id].size() && ahead < 64 &&
               !isp_matches(expected[stream_queue[isp_stream_id][ahead]]))
          ahead++;
        if (ahead < stream_queue[isp_stream_id].size() && ahead < 64) begin
          fail($sformatf("ISP stream %0d: %0d entries missing from %s", isp_stream_id,
                         ahead, describe(record)));
          repeat (ahead) void'(stream_queue[isp_stream_id].pop_front());
          continue;
        end
        fail($sformatf("ISP stream %0d: got data %h keep %b flags %b err %b, expected %s",
                       isp_stream_id, isp_data, isp_keep, isp_line_flags, isp_error,
                       describe(record)));
        return;
      end
      count_missing(index);
      void'(stream_queue[isp_stream_id].pop_front());
    end
    void'(stream_queue[isp_stream_id].pop_front());
    lane = int'(record[81:80]);
    context_id = int'(record[78:74]);
    if (first_delivery[lane] < 0) first_delivery[lane] = $realtime;

    // A slot that lost an entry to the elastic buffer ends with an error, and
    // the next entry after a staging drop carries one
    lane_error = record[70] | (record[71] & lost[lane][context_id]);
    if (record[71]) lost[lane][context_id] = 1'b0;
    expect_error = lane_error | stage_lost[lane][context_id];
    stage_lost[lane][context_id] = 1'b0;
    if (isp_error != expect_error) begin
      fail($sformatf("ISP stream %0d: error %b, expected %b for %s", isp_stream_id,
                     isp_error, expect_error, describe(record)));
    end

    if (record[73:72] == KIND_ABORT) begin
      popped_aborts[lane][context_id]++;
    end else begin
      popped_words[lane][context_id] += ones(isp_keep);
      popped_frames[lane][context_id] += isp_line_flags[1];
      if (record[71] && lane_error) popped_errors[lane][context_id]++;
      delivered_words[lane][context_id] += ones(isp_keep);
      delivered_frames[lane][context_id] += isp_line_flags[1];
      if (record[91:90] == EXACT) delivered_payload += ones(isp_keep);
    end
  endtask

  // Bypass words, with the latency from the strobe that returned them
  bit latency_on = 1'b0;
  int latency_worst = 0;
  int latency_words = 0;
  bit high_pending = 1'b0;
  logic [31:0] high_word;
  longint high_slot;
  int high_lane;

  function automatic longint strobe_slot(int lane, longint edge_number);
    for (longint slot = edge_number - 9; slot >= 0 && slot > edge_number - 9 - 64; slot--) begin
      logic [31:0] entry;
      entry = schedule_entry(slot);
      if (entry[2] && int'(entry[1:0]) == lane) return slot;
    end
    return -1;
  endfunction

  task automatic check_latency(longint slot, int lane, int want);
    int latency;
    if (!latency_on) return;
    if (slot < 0) begin
      fail($sformatf("no strobe of lane %0d before bypass word", lane));
      return;
    end
    latency = int'(core_edge() - (8 + slot));
    latency_words++;
    if (latency > latency_worst) latency_worst = latency;
    if (latency != want)
      fail($sformatf("bypass latency %0d cycles on lane %0d, expected %0d", latency, lane, want));
  endtask

  task automatic safety_word();
    int lane;
    int index;
    logic [127:0] record;
    bypass_word_count++;
    if (high_pending) begin
      high_pending = 1'b0;
      if (safety_data != high_word)
        fail($sformatf("bypass lane %0d: high half %h, got %h", high_lane, high_word,
                       safety_data));
      check_latency(high_slot, high_lane, 5);
      return;
    end
    lane = int'(safety_data[31:30]);
    forever begin
      if (bypass_queue[lane].size() == 0) begin
        fail($sformatf("unexpected bypass word %h", safety_data));
        return;
      end
      index = bypass_queue[lane][0];
      record = expected[index];
      if (record[31:0] == safety_data) break;
      if (record[91:90] == EXACT) begin
        fail($sformatf("bypass lane %0d: expected %s, got %h", lane, describe(record),
                       safety_data));
        void'(bypass_queue[lane].pop_front());
        return;
      end
      count_missing(index);
      void'(bypass_queue[lane].pop_front());
    end
    void'(bypass_queue[lane].pop_front());
    popped_words[lane][record[78:74]] += ones(record[65:64]);
    popped_frames[lane][record[78:74]] += record[67];
    high_slot = latency_on ? strobe_slot(lane, core_edge()) : -1;
    check_latency(high_slot, lane, 4);
    if (record[65:64] == 2'b11) begin
      high_pending = 1'b1;
      high_word = record[63:32];
      high_lane = lane;
    end
  endtask

  // Core-side monitor, on the falling edge of the selected source
  int ready_mode = READY_HIGH;
  int ready_chance = 256;
  bit hold_pending = 1'b0;
  logic [78:0] hold_word;
  bit transferred = 1'b0;
  int quiet_cycles = 0;
  event core_sample;

  task automatic core_cycle();
    logic next_ready;
    logic valid_before;
    if (!monitor_on) return;

    // A stalled word and its sideband must stay
    if (hold_pending && (!isp_valid ||
        {isp_data, isp_stream_id, isp_line_flags, isp_keep, isp_error} != hold_word))
      fail("ISP word changed while isp_ready was low");

    case (ready_mode)
      READY_LOW: next_ready = 1'b0;
      READY_RANDOM: next_ready = ($urandom % 256) < ready_chance;
      READY_TOGGLE: next_ready = ~isp_ready;
      default: next_ready = 1'b1;
    endcase
    valid_before = isp_valid;
    if (next_ready != isp_ready) begin
      isp_ready = next_ready;
      #0.01;
      if (isp_valid != valid_before) fail("isp_valid follows isp_ready");
    end

    transferred = isp_valid && isp_ready;
    if (transferred) isp_transfer();
    hold_pending = isp_valid && !isp_ready;
    hold_word = {isp_data, isp_stream_id, isp_line_flags, isp_keep, isp_error};

    if (safety_valid) begin
      safety_word();
    end else if (high_pending) begin
      fail($sformatf("bypass lane %0d: high half did not follow", high_lane));
      high_pending = 1'b0;
    end

    quiet_cycles = (transferred || safety_valid) ? 0 : quiet_cycles + 1;
    safety_run = safety_valid ? safety_run + 1 : 0;
    if (safety_run > safety_run_longest) safety_run_longest = safety_run;
    ->core_sample;
  endtask

  always @(negedge core_a_clk) if (!use_core_b) core_cycle();
  always @(negedge core_b_clk) if (use_core_b) core_cycle();

  // Register port, four-phase on cfg_clk
  longint ack_edges;
  int ack_wait;
  logic [31:0] read_data;

  realtime cfg_end_time = -1.0;
  bit trace_cfg = 1'b0;

  task automatic cfg_access(input bit write, input logic [31:0] address,
                            input logic [31:0] data);
    int waited;
    // Start on this falling edge if the last access ended on it
    if ($realtime != cfg_end_time) @(negedge cfg_clk);
    while (cfg_ack) @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address[15:0];
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("no cfg_ack for address %h", address[15:0]));
        cfg_req = 1'b0;
        return;
      end
    end while (!cfg_ack);
    read_data = cfg_rdata;
    ack_edges = source_edges;
    ack_wait = waited;
    cfg_req = 1'b0;
    do @(negedge cfg_clk); while (cfg_ack);
    cfg_end_time = $realtime;
    access_count++;
    if (trace_cfg)
      $display("%s cfg %s %h data %h, ack after %0d cycles", now(), write ? "write" : "read",
               address[15:0], write ? data : read_data, waited);
    if (write && address[15:0] >= 16'h0400 && address[15:0] < 16'h0800)
      shadow[1 - active_table][address[9:2]] = data;
  endtask

  task automatic cfg_check(input logic [31:0] address, input logic [31:0] want,
                           input logic [31:0] mask);
    cfg_access(1'b0, address, '0);
    if ((read_data & mask) != (want & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address[15:0],
                     read_data, want, mask));
  endtask

  // Resets
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    monitor_on = 1'b0;
    tracking = 1'b0;
    hold_pending = 1'b0;
    high_pending = 1'b0;
    active_table = 0;
    previous_table = 0;
    swap_slot = 0;
    for (int lane = 0; lane < 4; lane++) begin
      stage_missing[lane] = 0;
      for (int context_id = 0; context_id < 32; context_id++) begin
        popped_words[lane][context_id] = 0;
        popped_frames[lane][context_id] = 0;
        popped_errors[lane][context_id] = 0;
        popped_aborts[lane][context_id] = 0;
        delivered_words[lane][context_id] = 0;
        delivered_frames[lane][context_id] = 0;
        stage_lost[lane][context_id] = 1'b0;
      end
    end
  endtask

  task automatic core_reset_release();
    if (use_core_b) @(negedge core_b_clk);
    else @(negedge core_a_clk);
    source_edges = 0;
    core_rst_n = 1'b1;
    tracking = 1'b1;
    repeat (12) begin
      if (use_core_b) @(negedge core_b_clk);
      else @(negedge core_a_clk);
    end
    monitor_on = 1'b1;
  endtask

  task automatic phy_reset_assert(int lane);
    phy_rst_n[lane] = 1'b0;
    for (int context_id = 0; context_id < 32; context_id++) begin
      eb_missing[lane][context_id] = 0;
      lost[lane][context_id] = 1'b0;
    end
  endtask

  task automatic resets_assert(logic [23:0] mask);
    if (mask[0]) core_reset_assert();
    if (mask[1]) cfg_rst_n = 1'b0;
    for (int lane = 0; lane < 4; lane++) if (mask[2 + lane]) phy_reset_assert(lane);
  endtask

  task automatic resets_release(logic [23:0] mask);
    if (mask[1]) begin
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
    end
    for (int lane = 0; lane < 4; lane++) if (mask[2 + lane]) phy_rst_n[lane] = 1'b1;
    if (mask[0]) core_reset_release();
  endtask

  // The port must not acknowledge during core_rst_n, nor during cfg_rst_n
  // once a cfg_clk edge has applied the synchronous reset
  bit cfg_reset_watch = 1'b0;
  bit core_reset_watch = 1'b0;
  int cfg_reset_edges = 0;
  always @(posedge cfg_clk) cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
  always @(negedge cfg_clk)
    if (cfg_ack && (core_reset_watch || (cfg_reset_watch && cfg_reset_edges > 0)))
      fail("cfg_ack high during a reset");

  always @(posedge cfg_ack)
    if (core_reset_watch) fail("cfg_ack rose during a core reset");

  // Raise a write, assert core_rst_n a number of core cycles later, before
  // the acknowledge, and hold the request until the write is served
  task automatic reset_request(int delay, logic [31:0] address, logic [31:0] data,
                               int length_ns);
    int waited;
    if ($realtime != cfg_end_time) @(negedge cfg_clk);
    while (cfg_ack) @(negedge cfg_clk);
    cfg_write = 1'b1;
    cfg_addr = address[15:0];
    cfg_wdata = data;
    cfg_req = 1'b1;
    repeat (delay) begin
      if (use_core_b) @(posedge core_b_clk);
      else @(posedge core_a_clk);
    end
    if (cfg_ack) begin
      fail($sformatf("stimulus timing: %h acknowledged within %0d core cycles, before the reset",
                     address[15:0], delay));
    end
    core_reset_assert();
    core_reset_watch = 1'b1;
    #(length_ns);
    core_reset_watch = 1'b0;
    core_reset_release();

    waited = 0;
    while (!cfg_ack && waited < 5000) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (!cfg_ack) fail($sformatf("no cfg_ack for %h after the core reset", address[15:0]));
    cfg_req = 1'b0;
    do @(negedge cfg_clk); while (cfg_ack);
    cfg_end_time = $realtime;
    access_count++;
    $display("%s core reset of %0d ns, %0d core cycles into a write of %h: ack %0d cfg_clk %s",
             now(), length_ns, delay, address[15:0], waited, "cycles after the release");
  endtask

  // Script operations
  task automatic boot(int select, int lane_period_ps, bit spread);
    spread_phases = spread;
    core_clk_sel = select[0];
    use_core_b = select[0];
    for (int lane = 0; lane < 4; lane++) begin
      rx_period_ns[lane] = lane_period_ps / 1000.0;
      ref_period_ns[lane] = lane_period_ps / 1000.0;
    end
    clocks_on = 1'b1;
    #100;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++) phy_rst_n[lane] = 1'b1;
    #20;
    core_reset_release();
    $display("%s boot: %s mode, lanes at %0d ps, %s phases", now(), select[0] ? "LS" : "HS",
             lane_period_ps, spread ? "spread" : "common");
  endtask

  task automatic swap(int want_table);
    longint slot;
    longint wrap_slot;
    if (!tracking) begin
      fail("swap needs the slot counter, which is not tracked now");
      return;
    end
    // Ask early in a round so the request reaches the core before the wrap
    @(negedge cfg_clk);
    slot = core_edge() - 4;
    while (slot < 0 || slot % 256 < 8 || slot % 256 > 100) begin
      @(negedge cfg_clk);
      slot = core_edge() - 4;
    end
    wrap_slot = (slot / 256 + 1) * 256;
    cfg_access(1'b1, 32'h000C, 32'h1);
    if (ack_edges < 4 + wrap_slot)
      fail($sformatf("swap acknowledged at core edge %0d, before the wrap at edge %0d",
                     ack_edges, 4 + wrap_slot));
    if (ack_edges > 4 + wrap_slot + 256)
      fail("swap acknowledged more than a round after the wrap");
    previous_table = active_table;
    active_table = 1 - active_table;
    swap_slot = wrap_slot;
    if (active_table != want_table)
      fail($sformatf("swap: bench expects table %0d active, script %0d", active_table,
                     want_table));
    $display("%s swap: table %0d active from slot %0d, ack %0d edges after the wrap",
             now(), active_table, wrap_slot, ack_edges - (4 + wrap_slot));
  endtask

  task automatic core_select(int select);
    int saved_mode;
    saved_mode = ready_mode;
    ready_mode = READY_LOW;
    #20;
    if (safety_valid || transferred) fail("core clock switch with traffic on the ports");
    core_clk_sel = select[0];
    #60;
    use_core_b = select[0];
    tracking = 1'b0;
    #20;
    ready_mode = saved_mode;
    $display("%s core clock: %s", now(), select[0] ? "core_b (LS)" : "core_a (HS)");
  endtask

  task automatic check_counters(logic [23:0] mask);
    // Whatever is still queued now was never delivered
    for (int stream = 0; stream < 256; stream++) begin
      while (stream_queue[stream].size() > 0) begin
        int index;
        index = stream_queue[stream].pop_front();
        if (expected[index][91:90] == EXACT)
          fail($sformatf("not delivered on stream %0d: %s", stream, describe(expected[index])));
        else count_missing(index);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      while (bypass_queue[lane].size() > 0) begin
        int index;
        index = bypass_queue[lane].pop_front();
        if (expected[index][91:90] == EXACT)
          fail($sformatf("bypass word not delivered: %s", describe(expected[index])));
        else count_missing(index);
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      int buffer_drops;
      if (!mask[lane]) continue;
      cfg_check(32'h10 + 4 * lane, stage_missing[lane], '1);
      buffer_drops = 0;
      for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
        logic [31:0] base;
        if (!context_used[lane][context_id] && !context_bypass[lane][context_id] &&
            context_id != CONTEXTS - 1)
          continue;
        base = 32'h1000 * (lane + 1);

        cfg_check(base + 32'h600 + 4 * context_id, eb_missing[lane][context_id], '1);
        cfg_check(base + 32'h200 + 16 * context_id, popped_words[lane][context_id], '1);
        cfg_check(base + 32'h204 + 16 * context_id, popped_frames[lane][context_id], '1);

        // A reserved slot's error bit is not visible, so skip its context
        if (!context_bypass[lane][context_id]) begin
          cfg_access(1'b0, base + 32'h208 + 16 * context_id, '0);
          if (read_data != popped_errors[lane][context_id] &&
              read_data != popped_errors[lane][context_id] + popped_aborts[lane][context_id])
            fail($sformatf("LANE_CRCERR lane %0d ctx %0d = %0d, expected %0d (or %0d with aborts)",
                           lane, context_id, read_data, popped_errors[lane][context_id],
                           popped_errors[lane][context_id] + popped_aborts[lane][context_id]));
        end
        cfg_check(32'h8000 + 32'h400 * lane + 8 * context_id,
                  delivered_words[lane][context_id], '1);
        cfg_check(32'h8004 + 32'h400 * lane + 8 * context_id,
                  delivered_frames[lane][context_id], '1);
        buffer_drops += eb_missing[lane][context_id];
      end
      $display("%s counters lane %0d: staging drops %0d, buffer drops %0d", now(), lane,
               stage_missing[lane], buffer_drops);
    end
  endtask

  task automatic wait_word(int lane, int index);
    while (presented[lane] <= index) begin
      @(negedge rx_clk[lane]);
      if (!feeding[lane] && presented[lane] <= index) begin
        fail($sformatf("lane %0d stopped before word %0d", lane, index));
        return;
      end
    end
  endtask

  task automatic burst(int count);
    int run;
    int gap;
    run = 0;
    gap = 0;
    while (run < count) begin
      @(core_sample);
      if (transferred) begin
        run++;
      end else if (run == 0 && gap < 4) begin
        gap++;
      end else begin
        fail($sformatf("ISP burst broke after %0d words with isp_ready high", run));
        return;
      end
    end
    $display("%s burst: %0d words on consecutive cycles", now(), run);
  endtask

  // Release a lane's rx reset at a chosen phase of cfg_clk and read an rx-side
  // register at once. Reads that meet the reset may return 0, the rest the value.
  task automatic reset_read(int lane, logic [31:0] address, logic [31:0] want,
                            int offset_ps);
    int zeros;
    if ($realtime != cfg_end_time) @(negedge cfg_clk);
    while (cfg_ack) @(negedge cfg_clk);
    phy_reset_assert(lane);
    #(40.0 + offset_ps / 1000.0);
    phy_rst_n[lane] = 1'b1;
    zeros = 0;
    for (int read = 0; read < 3; read++) begin
      cfg_access(1'b0, address, '0);
      if (read_data == 32'd0 && read < 2) begin
        zeros++;
      end else if (read_data != want) begin
        fail($sformatf("lane %0d read %0d after its rx reset: %h reads %h, expected %h%s",
                       lane, read, address[15:0], read_data, want,
                       read < 2 ? " or 0" : ""));
      end
    end
    if (trace_cfg)
      $display("%s rx reset of lane %0d released %0d ps after cfg_clk: %0d reads of 0",
               now(), lane, offset_ps, zeros);
  endtask

  // Test mode. Every register is then on scan_clk, so while scan_clk is held
  // still no output may move, whatever the other clocks do.
  bit scan_still = 1'b0;

  always @(cfg_ack, cfg_rdata, isp_valid, isp_data, isp_stream_id, isp_line_flags, isp_keep,
           isp_error, safety_valid, safety_data)
    if (scan_still) fail("an output moved in test mode with scan_clk held still");

  // Enter test mode a little before a read would be acknowledged, hold it,
  // then let the read finish in the functional mode
  task automatic test_mode(logic [31:0] address, logic [31:0] want);
    int lead;
    int waited;
    cfg_check(address, want, '1);
    lead = ack_wait > 2 ? ack_wait - 2 : 1;
    repeat (8) @(negedge cfg_clk);
    cfg_write = 1'b0;
    cfg_addr = address[15:0];
    cfg_wdata = '0;
    cfg_req = 1'b1;
    repeat (lead) @(negedge cfg_clk);
    if (cfg_ack) begin
      fail($sformatf("test mode: %h acknowledged before the mode was entered", address[15:0]));
      cfg_req = 1'b0;
      return;
    end
    // The core clock stops, so the slot count is lost from here on
    monitor_on = 1'b0;
    tracking = 1'b0;
    scan_mode = 1'b1;
    #1;
    scan_still = 1'b1;
    repeat (40) @(negedge cfg_clk);
    scan_still = 1'b0;
    if (cfg_ack) fail("test mode: cfg_ack rose with scan_clk held still");

    scan_mode = 1'b0;
    waited = 0;
    while (!cfg_ack && waited < 100) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (!cfg_ack) fail($sformatf("no cfg_ack for %h after test mode", address[15:0]));
    else if (cfg_rdata != want)
      fail($sformatf("%h reads %h after test mode, expected %h", address[15:0], cfg_rdata,
                     want));
    cfg_req = 1'b0;
    do @(negedge cfg_clk); while (cfg_ack);
    cfg_end_time = $realtime;
    access_count++;
    monitor_on = 1'b1;
    $display("%s test mode entered %0d cfg_clk cycles into a read of %h, %0d cycles left after it",
             now(), lead, address[15:0], waited);
  endtask

  // Wait for a point just after a core_a falling edge at which every lane
  // clock is low, so that a change of scan_mode makes no clock edge
  task automatic quiet_clock_point();
    for (int tries = 0; tries < 100; tries++) begin
      bit low;
      @(negedge core_a_clk);
      #0.05;
      low = 1'b1;
      for (int lane = 0; lane < 4; lane++) if (rx_clk[lane] || ref_clk[lane]) low = 1'b0;
      if (low) return;
    end
    fail("no point with every lane clock low");
  endtask

  // Stop every register under traffic by entering test mode with scan_clk
  // held still. The PHYs hold their words meanwhile, so the streams must come
  // out as if nothing had happened.
  task automatic freeze(int duration_ns);
    if (spread_phases || use_core_b) begin
      fail("freeze needs common lane phases and core_a");
      return;
    end
    // The core clock stops, so the slot count is lost from here on
    quiet_clock_point();
    feed_paused = 1'b1;
    monitor_on = 1'b0;
    tracking = 1'b0;
    scan_mode = 1'b1;
    #0.01;
    scan_still = 1'b1;
    #(duration_ns);

    quiet_clock_point();
    scan_still = 1'b0;
    scan_mode = 1'b0;
    monitor_on = 1'b1;

    // Present the next words once the held ones have been taken
    @(posedge rx_clk[0]);
    feed_paused = 1'b0;
    $display("%s lanes and core held in test mode for %0d ns", now(), duration_ns);
  endtask

  function automatic string phase_name(logic [95:0] text);
    string name;
    name = "";
    for (int index = 11; index >= 0; index--) begin
      logic [7:0] character;
      character = text[index * 8 +: 8];
      if (character != 0) name = {name, $sformatf("%c", character)};
    end
    return name;
  endfunction

  int bypass_mark;

  task automatic run_script();
    for (int pc = 0; pc < MAX_OPS; pc++) begin
      logic [7:0] op;
      logic [23:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] d;
      {op, a, b, c, d} = script[pc];
      case (op)
        OP_END: return;
        OP_PHASE: $display("%s phase %s: ISP words %0d, bypass words %0d, accesses %0d",
                           now(), phase_name({b, c, d}), isp_word_count,
                           bypass_word_count, access_count);
        OP_WRITE: cfg_access(1'b1, b, c);
        OP_READ: cfg_check(b, c, d);
        OP_START: for (int lane = 0; lane < 4; lane++) if (a[lane]) feeding[lane] = 1'b1;
        OP_WAIT_HOLD: begin
          for (int lane = 0; lane < 4; lane++)
            if (a[lane]) while (feeding[lane]) @(negedge rx_clk[lane]);
        end
        OP_WAIT_WORD: wait_word(int'(a), int'(b));
        OP_BEFORE: begin
          if (presented[a] > int'(b))
            fail($sformatf("stimulus timing: lane %0d at word %0d, past %0d (script op %0d)",
                           a, presented[a], b, pc));
        end
        OP_WAIT_NS: #(a);
        OP_READY: begin
          ready_mode = int'(a);
          ready_chance = int'(b);
        end
        OP_DRAIN: begin
          quiet_cycles = 0;
          while (quiet_cycles < int'(a)) @(core_sample);
        end
        OP_LANE_CLOCK: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (a[lane]) begin
              ref_period_ns[lane] = b / 1000.0;
              rx_period_ns[lane] = b / 1000.0 * (1.0 + $signed(c) / 1.0e6);
            end
          end
          $display("%s lane clocks %b: %0d ps, rx at %0d ppm", now(), a[3:0], b,
                   $signed(c));
        end
        OP_CORE_SEL: core_select(int'(a));
        OP_BOOT: begin
          if (int'(d) != CONTEXTS)
            fail($sformatf("cases were written for CONTEXTS = %0d, the RTL has %0d", d, CONTEXTS));
          boot(int'(a), int'(b), c[0]);
        end
        OP_ASSERT: resets_assert(a);
        OP_RELEASE: resets_release(a);
        OP_PULSE: begin
          resets_assert(a);
          cfg_reset_watch = a[1];
          #(b);
          cfg_reset_watch = 1'b0;
          resets_release(a);
          cfg_check(c, d, '1);
          $display("%s reset pulse %b of %0d ns", now(), a[5:0], b);
        end
        OP_CORE_RESET: begin
          realtime asserted;
          asserted = $realtime;
          core_reset_assert();
          core_reset_watch = 1'b1;
          @(negedge cfg_clk);
          cfg_write = 1'b1;
          cfg_addr = b[15:0];
          cfg_wdata = c;
          cfg_req = 1'b1;
          #(asserted + a - $realtime);
          core_reset_watch = 1'b0;
          core_reset_release();
          while (!cfg_ack) @(negedge cfg_clk);
          cfg_req = 1'b0;
          while (cfg_ack) @(negedge cfg_clk);
          access_count++;
          $display("%s core reset of %0d ns with a held write", now(), a);
        end
        OP_SWAP: swap(int'(a));
        OP_COUNTERS: check_counters(a);
        OP_THROUGHPUT: begin
          $display("FIGURE throughput_pct %0.2f",
                   offered_words == 0 ? 0.0 : 100.0 * delivered_payload / offered_words);
          if (delivered_payload != offered_words)
            fail($sformatf("throughput: %0d of %0d payload words", delivered_payload,
                           offered_words));
        end
        OP_LATENCY: begin
          if (a[0]) begin
            latency_on = 1'b1;
          end else begin
            latency_on = 1'b0;
            $display("%s bypass latency over %0d words", now(), latency_words);
            $display("FIGURE bypass_latency_cycles %0d", latency_worst);
            if (latency_words == 0) fail("no bypass word measured");
          end
        end
        OP_BYPASS_WINDOW: begin
          if (a[0]) begin
            bypass_mark = int'(bypass_word_count);
          end else if (bypass_word_count == bypass_mark) begin
            fail("bypass port stopped during the ISP stall");
          end else begin
            $display("%s %0d bypass words during the stall", now(),
                     bypass_word_count - bypass_mark);
          end
        end
        OP_BURST: burst(int'(a));
        OP_FIRST_MARK: for (int lane = 0; lane < 4; lane++) first_delivery[lane] = -1.0;
        OP_FIRST_GAP: begin
          // A lane with a high low mark starts delivering later than its peers
          if (first_delivery[a] < 0 || first_delivery[b] < 0 ||
              first_delivery[a] - first_delivery[b] < c)
            fail($sformatf("lane %0d first word at %0.1f ns, lane %0d at %0.1f ns: less than %0d ns apart",
                           a, first_delivery[a], b, first_delivery[b], c));
          else
            $display("%s lane %0d starts %0.1f ns after lane %0d", now(), a,
                     first_delivery[a] - first_delivery[b], b);
        end
        OP_SAFETY_RUN: begin
          if (a == 0) begin
            safety_run_longest = 0;
          end else begin
            $display("%s longest bypass burst %0d words", now(), safety_run_longest);
            if (safety_run_longest < int'(a))
              fail($sformatf("bypass port idled under overload: longest burst %0d, expected %0d",
                             safety_run_longest, a));
          end
        end
        OP_CUT_ACCESS: begin
          // Cut a write with cfg_rst_n. Its result is free, but the port must recover.
          if ($realtime != cfg_end_time) @(negedge cfg_clk);
          while (cfg_ack) @(negedge cfg_clk);
          cfg_write = 1'b1;
          cfg_addr = b[15:0];
          cfg_wdata = c;
          cfg_req = 1'b1;
          #(a);
          cfg_rst_n = 1'b0;
          cfg_req = 1'b0;
          cfg_reset_watch = 1'b1;
          #80;
          cfg_reset_watch = 1'b0;
          @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
          $display("%s access to %h cut by cfg_rst_n after %0d ns", now(), b[15:0], a);
        end
        OP_RESET_READ: reset_read(int'(a), b, c, int'(d));
        OP_TEST_MODE: test_mode(b, c);
        OP_FREEZE: freeze(int'(a));
        OP_DELIVERED: begin
          // Only a slot boundary waits for the low mark, so a slot's words
          // follow its trailer at the strobe rate
          if (delivered_words[a][b] < c)
            fail($sformatf("lane %0d ctx %0d: %0d words delivered by now, expected at least %0d",
                           a, b, delivered_words[a][b], c));
          else
            $display("%s lane %0d ctx %0d: %0d words delivered, at least %0d due", now(), a, b,
                     delivered_words[a][b], c);
        end
        OP_RESET_REQUEST: reset_request(int'(a), b, c, int'(d));
        default: fail($sformatf("unknown script op %h at %0d", op, pc));
      endcase
    end
  endtask

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 250;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog at %0d us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int lane = 0; lane < 4; lane++) phy_rst_n[lane] = 1'b0;
    core_clk_sel = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    isp_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    trace_cfg = $test$plusargs("trace_cfg");
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    case_dir = {case_dir, "/", test_name};
    $display("%s run %s, seed %0d", now(), test_name, seed);
    load_script();
    load_expected();
    case_named = 1'b1;
    wait (words_loaded[0] && words_loaded[1] && words_loaded[2] && words_loaded[3]);

    if (errors == 0) run_script();

    // Everything must have come out
    for (int stream = 0; stream < 256; stream++)
      for (int position = 0; position < stream_queue[stream].size(); position++)
        if (expected[stream_queue[stream][position]][91:90] == EXACT)
          fail($sformatf("not delivered on stream %0d: %s", stream,
                         describe(expected[stream_queue[stream][position]])));
    for (int lane = 0; lane < 4; lane++)
      for (int position = 0; position < bypass_queue[lane].size(); position++)
        if (expected[bypass_queue[lane][position]][91:90] == EXACT)
          fail($sformatf("bypass word not delivered: %s",
                         describe(expected[bypass_queue[lane][position]])));

    $display("%s done: ISP words %0d, bypass words %0d, accesses %0d", now(),
             isp_word_count, bypass_word_count, access_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
