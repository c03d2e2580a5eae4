`timescale 1ns/1ps

// Self-checking top-level testbench of mpie, one scenario per +test=NAME.
module mpie_tb;

  // register map
  localparam logic [11:0] REG_INFO     = 12'h000;
  localparam logic [11:0] REG_CTRL     = 12'h004;
  localparam logic [11:0] REG_AVERAGE  = 12'h008;
  localparam logic [11:0] REG_ITER     = 12'h00C;
  localparam logic [11:0] REG_THRESH   = 12'h010;
  localparam logic [11:0] REG_STATUS   = 12'h014;
  localparam logic [11:0] REG_FRAMING  = 12'h018;
  localparam logic [11:0] REG_BLOCKS   = 12'h01C;
  localparam logic [11:0] REG_WIN_ADDR = 12'h020;
  localparam logic [11:0] REG_WIN_DATA = 12'h024;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int STATE_IDLE      = 0;
  localparam int STATE_CORRELATE = 1;
  localparam int STATE_SOLVE     = 2;
  localparam int STATE_HELD      = 3;

  localparam int SPACE_LAGS    = 0;
  localparam int SPACE_R       = 1;
  localparam int SPACE_HISTORY = 2;

`ifdef MPIE_NUM_COLUMNS
  localparam int COLUMNS = `MPIE_NUM_COLUMNS;
`else
  localparam int COLUMNS = 12;
`endif
  localparam int PASSES = (2048 + COLUMNS - 1) / COLUMNS + 1;

  localparam int RESULT_GAP      = 276;
  localparam int RESET_CYCLES    = 16;
  localparam int AXI_TAKE_CYCLES = 5;
  localparam int BLOCK_CYCLES    = PASSES * 512 + 4000;

  localparam int MAX_BLOCKS  = 16;
  localparam int MAX_RECORDS = 64;

  // drive after the edge, sample before it
  localparam real ENABLE_NS = 0.05;
  localparam real DRIVE_NS  = 0.1;
  localparam real GUARD_NS  = 0.05;

  // ports
  logic         clk;
  logic         rst_n;
  logic         axi_clk_en;
  logic         axi_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         cap_valid;
  logic         cap_ready;
  logic         cap_first;
  logic [63:0]  cap_symbols;
  logic [255:0] cap_errors;
  logic         res_valid;
  logic         res_ready;
  logic [11:0]  res_delay;
  logic [15:0]  res_strength;
  logic         res_last;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  mpie dut (.*);

  // run settings
  string       test_name = "";
  string       case_root = "tests/cases";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  real         period_ns = 0.9412;
  int          period_ps = 941;
  real         high_ns = 0.470;
  real         low_ns = 0.471;
  int          phase_span_ps = 700;
  longint      watchdog_cycles = 100000;
  bit          started = 0;
  bit          tests_ready = 0;

  // clock
  logic   sample = 0;
  longint cycle = 0;

  initial begin : clock
    clk = 0;
    axi_clk_en = 0;
    wait (started);
    forever begin
      #(low_ns - GUARD_NS);
      sample = 1;
      #(GUARD_NS);
      sample = 0;
      clk = 1;
      cycle = cycle + 1;
      #(ENABLE_NS);
      axi_clk_en = ~axi_clk_en;
      #(high_ns - ENABLE_NS);
      clk = 0;
    end
  end

  task automatic step();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) step();
  endtask

  // leaves the bench at a drive point whose next edge is an aclk edge
  task automatic align_aclk();
    step();
    while (!axi_clk_en) step();
  endtask

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic real random_phase();
    return (random32() % phase_span_ps) / 1000.0;
  endfunction

  // a ternary of string literals pads the shorter one with spaces
  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic string reset_name(int kind);
    if (kind == 0) return "rst_n";
    if (kind == 1) return "axi_rst_n";
    return "both resets";
  endfunction

  // reporting
  int    total_errors = 0;
  int    shown_errors = 0;
  int    checks_run = 0;
  int    checks_failed = 0;
  bit    check_open = 0;
  string check_name = "";
  int    check_errors = 0;

  function automatic void report(string what);
    total_errors++;
    if (check_open) check_errors++;
    if (shown_errors < 25) begin
      shown_errors++;
      $display("BENCH FAIL   %s (at %0t ps, cycle %0d)", what, $time, cycle);
    end
  endfunction

  function automatic void check_begin(string name);
    check_open = 1;
    check_name = name;
    check_errors = 0;
  endfunction

  function automatic void check_end(string detail = "");
    checks_run++;
    check_open = 0;
    if (check_errors == 0) begin
      $display("check %s: pass%s", check_name, pick(detail == "", "", {" (", detail, ")"}));
    end else begin
      checks_failed++;
      $display("BENCH FAIL check %s: %0d mismatches", check_name, check_errors);
    end
  endfunction

  function automatic void expect32(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) report($sformatf("%s: %s read %h, expected %h", check_name, what, got, want));
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition) report($sformatf("check cannot run: %s", what));
  endfunction

  // always-on monitors
  localparam int MON_MASK     = 0;
  localparam int MON_AXI_LATE = 1;
  localparam int MON_SPURIOUS = 2;
  localparam int MON_RESULT   = 3;
  localparam int MON_GAP      = 4;
  localparam int MON_HOLD     = 5;
  localparam int MON_KNOWN    = 6;
  localparam int MONITORS     = 7;

  string  monitor_name [MONITORS];
  int     monitor_errors [MONITORS];
  longint monitor_events [MONITORS];

  initial begin
    monitor_name[MON_MASK]     = "handshake outputs low while in reset";
    monitor_name[MON_AXI_LATE] = "no AXI transfer taken later than 5 cycles into rst_n";
    monitor_name[MON_SPURIOUS] = "AXI responses only for accepted transfers";
    monitor_name[MON_RESULT]   = "results against the model";
    monitor_name[MON_GAP]      = "results of a block at most 276 cycles apart";
    monitor_name[MON_HOLD]     = "result held while not taken";
    monitor_name[MON_KNOWN]    = "control outputs known";
    for (int i = 0; i < MONITORS; i++) begin
      monitor_errors[i] = 0;
      monitor_events[i] = 0;
    end
  end

  function automatic void monitor_fail(int id, string what);
    monitor_errors[id]++;
    total_errors++;
    if (shown_errors < 25) begin
      shown_errors++;
      $display("BENCH FAIL   %s: %s (at %0t ps, cycle %0d)", monitor_name[id], what, $time, cycle);
    end
  endfunction

  // case data
  logic [31:0]  case_params [0:MAX_BLOCKS];
  logic [319:0] case_records [0:MAX_RECORDS*256-1];
  logic [31:0]  case_c [0:MAX_BLOCKS*2048-1];
  logic [31:0]  case_r [0:MAX_BLOCKS*9-1];
  logic [31:0]  case_res [0:MAX_BLOCKS*8-1];
  logic [31:0]  case_resid [0:MAX_BLOCKS*2048-1];
  string        case_name = "";
  int           case_blocks = 0;
  int           case_first_record [MAX_BLOCKS+1];

  function automatic int block_k(int b);
    return int'(case_params[b+1][3:0]);
  endfunction

  function automatic int block_iterations(int b);
    return int'(case_params[b+1][6:4]) + 1;
  endfunction

  function automatic logic [23:0] block_threshold(int b);
    return case_params[b+1][31:8];
  endfunction

  function automatic int block_results(int b);
    for (int i = 0; i < 8; i++) begin
      if (case_res[b*8+i][31]) return i + 1;
    end
    return 0;
  endfunction

  function automatic string block_name(int b);
    return $sformatf("%s block %0d", case_name, b);
  endfunction

  // data lines only: comments and blank lines are skipped, -1 when the file is missing
  function automatic int count_lines(string path);
    int    fd;
    int    count;
    string line;
    byte   first;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      first = 0;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") begin
          first = line[i];
          if (first == "/" && i + 1 < line.len() && line[i+1] == "/") first = 0;
          break;
        end
      end
      if (first != 0) count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic bit case_file(string name, int want);
    string path;
    int    lines;
    path = {case_root, "/", case_name, "/", name};
    lines = count_lines(path);
    if (lines < 0) begin
      report($sformatf("case %s: %s is missing", case_name, path));
      return 0;
    end
    if (lines != want) begin
      report($sformatf("case %s: %s has %0d lines, expected %0d", case_name, path, lines, want));
      return 0;
    end
    return 1;
  endfunction

  task automatic load_case(string name);
    string dir;
    int    lines;
    int    records;
    case_name = name;
    dir = {case_root, "/", name};
    lines = count_lines({dir, "/params.hex"});
    if (lines < 2) begin
      report($sformatf("case %s: %s/params.hex is missing or empty", name, dir));
      finish_run();
    end
    $readmemh({dir, "/params.hex"}, case_params);
    case_blocks = int'(case_params[0]);
    if (case_blocks < 1 || case_blocks > MAX_BLOCKS || lines != case_blocks + 1) begin
      report($sformatf("case %s: params.hex gives %0d blocks in %0d lines", name, case_blocks, lines));
      finish_run();
    end
    records = 0;
    for (int b = 0; b < case_blocks; b++) begin
      case_first_record[b] = records;
      if (block_k(b) > 8) begin
        report($sformatf("case %s: block %0d has k = %0d", name, b, block_k(b)));
        finish_run();
      end
      records += 1 << block_k(b);
    end
    case_first_record[case_blocks] = records;
    if (records > MAX_RECORDS) begin
      report($sformatf("case %s: %0d records, the bench holds %0d", name, records, MAX_RECORDS));
      finish_run();
    end
    if (!case_file("records.hex", records * 256) || !case_file("expect_c.hex", case_blocks * 2048)
        || !case_file("expect_r.hex", case_blocks * 9) || !case_file("expect_res.hex", case_blocks * 8)
        || !case_file("expect_resid.hex", case_blocks * 2048)) begin
      finish_run();
    end
    $readmemh({dir, "/records.hex"}, case_records);
    $readmemh({dir, "/expect_c.hex"}, case_c);
    $readmemh({dir, "/expect_r.hex"}, case_r);
    $readmemh({dir, "/expect_res.hex"}, case_res);
    $readmemh({dir, "/expect_resid.hex"}, case_resid);
    for (int b = 0; b < case_blocks; b++) begin
      if (block_results(b) == 0) begin
        report($sformatf("case %s: block %0d has no last result", name, b));
        finish_run();
      end
    end
    $display("case %s: %0d blocks, %0d records", name, case_blocks, records);
  endtask

  // sampled just before every rising edge
  bit          edge_aclk = 0;
  bit          hs_cap = 0;
  bit          hs_res = 0;
  bit          hs_aw = 0;
  bit          hs_w = 0;
  bit          hs_b = 0;
  bit          hs_ar = 0;
  bit          hs_r = 0;
  logic [1:0]  sampled_bresp;
  logic [1:0]  sampled_rresp;
  logic [31:0] sampled_rdata;

  bit     write_outstanding = 0;
  bit     read_outstanding = 0;
  bit     monitors_on = 0;
  bit     reset_in_sample = 0;
  longint clk_fall_cycle = -1000;
  longint clk_rise_cycle = -1000;
  longint axi_rise_cycle = -1000;
  longint stall_cycles = 0;

  // results
  logic [31:0] expected_word [$];
  int          expected_block [$];
  string       tag_name [$];
  int          tag_errors [$];
  int          tag_count [$];
  logic [31:0] history [$];
  longint      result_cycles [$];
  longint      last_cycles [$];
  longint      results_received = 0;
  logic [31:0] last_result = 0;

  bit          gap_ready_high = 0;
  bit          gap_open = 0;
  longint      gap_from = 0;
  longint      gap_largest = 0;
  longint      gap_pairs = 0;
  bit          hold_pending = 0;
  logic [28:0] hold_value = 0;

  longint aclk_edge = 0;

  always @(posedge sample) begin : monitor
    logic [31:0] word;
    logic [31:0] want;
    int          tag;
    edge_aclk = axi_clk_en;
    if (edge_aclk) aclk_edge = cycle + 1;
    hs_cap = cap_valid && cap_ready;
    hs_res = res_valid && res_ready;
    hs_aw = edge_aclk && s_axi_awvalid && s_axi_awready;
    hs_w = edge_aclk && s_axi_wvalid && s_axi_wready;
    hs_b = edge_aclk && s_axi_bvalid && s_axi_bready;
    hs_ar = edge_aclk && s_axi_arvalid && s_axi_arready;
    hs_r = edge_aclk && s_axi_rvalid && s_axi_rready;
    sampled_bresp = s_axi_bresp;
    sampled_rresp = s_axi_rresp;
    sampled_rdata = s_axi_rdata;

    if (monitors_on) begin
      // reset masks
      monitor_events[MON_MASK]++;
      if (!rst_n && (cap_ready !== 0 || res_valid !== 0)) begin
        monitor_fail(MON_MASK, $sformatf("rst_n low, cap_ready %b res_valid %b", cap_ready, res_valid));
      end
      if (!axi_rst_n && (s_axi_awready !== 0 || s_axi_wready !== 0 || s_axi_arready !== 0)) begin
        monitor_fail(MON_MASK, $sformatf("axi_rst_n low, awready %b wready %b arready %b",
                                         s_axi_awready, s_axi_wready, s_axi_arready));
      end

      // rst_n seen by the AXI slave
      if (!rst_n && cycle + 1 > clk_fall_cycle + AXI_TAKE_CYCLES && (hs_aw || hs_w || hs_ar)) begin
        monitor_fail(MON_AXI_LATE, $sformatf("transfer taken at edge %0d, rst_n fell after edge %0d (aw %b w %b ar %b)",
                                             cycle + 1, clk_fall_cycle, hs_aw, hs_w, hs_ar));
      end
      if (!rst_n) monitor_events[MON_AXI_LATE]++;

      // responses
      if (axi_rst_n && edge_aclk) begin
        monitor_events[MON_SPURIOUS]++;
        if (s_axi_bvalid && !write_outstanding) monitor_fail(MON_SPURIOUS, "bvalid with no write accepted");
        if (s_axi_rvalid && !read_outstanding) monitor_fail(MON_SPURIOUS, "rvalid with no read accepted");
      end

      // control outputs
      monitor_events[MON_KNOWN]++;
      if ($isunknown({cap_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, scan_out})) begin
        monitor_fail(MON_KNOWN, "a control output is unknown");
      end

      // result held until taken
      if (hold_pending && rst_n && !reset_in_sample) begin
        monitor_events[MON_HOLD]++;
        if (!res_valid || {res_last, res_delay, res_strength} !== hold_value) begin
          monitor_fail(MON_HOLD, $sformatf("offered %b/%h, now valid %b %h", hold_value[28], hold_value[27:0],
                                           res_valid, {res_last, res_delay, res_strength}));
        end
      end
      hold_pending = rst_n && res_valid && !res_ready;
      hold_value = {res_last, res_delay, res_strength};
      reset_in_sample = 0;

      // results
      if (hs_res) begin
        word = {res_last, 3'b000, res_delay, res_strength};
        results_received++;
        last_result = word;
        history.push_back(word);
        result_cycles.push_back(cycle + 1);
        if (res_last) last_cycles.push_back(cycle + 1);
        monitor_events[MON_RESULT]++;
        if (expected_word.size() == 0) begin
          monitor_fail(MON_RESULT, $sformatf("unexpected result delay %0d strength %0d last %b",
                                             res_delay, $signed(res_strength), res_last));
        end else begin
          want = expected_word.pop_front();
          tag = expected_block.pop_front();
          tag_count[tag]++;
          if (word !== want) begin
            tag_errors[tag]++;
            monitor_fail(MON_RESULT, $sformatf("%s result %0d: delay %0d strength %0d last %b, expected delay %0d strength %0d last %b",
                                               tag_name[tag], tag_count[tag] - 1, res_delay, $signed(res_strength), res_last,
                                               want[27:16], $signed(want[15:0]), want[31]));
          end
          if (want[31] || res_last) begin
            if (tag_errors[tag] == 0) begin
              $display("check %s results: pass (%0d results, last at cycle %0d)", tag_name[tag], tag_count[tag], cycle + 1);
            end else begin
              $display("BENCH FAIL check %s results: %0d mismatches", tag_name[tag], tag_errors[tag]);
            end
          end
        end

        // solver gap
        if (gap_open && gap_ready_high) begin
          gap_pairs++;
          monitor_events[MON_GAP]++;
          if (cycle + 1 - gap_from > gap_largest) gap_largest = cycle + 1 - gap_from;
          if (cycle + 1 - gap_from > RESULT_GAP) begin
            monitor_fail(MON_GAP, $sformatf("%0d cycles between results", cycle + 1 - gap_from));
          end
        end
        gap_open = !res_last;
        gap_from = cycle + 1;
        gap_ready_high = 1;
      end
      if (!res_ready || !rst_n) gap_ready_high = 0;

      if (cap_valid && !cap_ready && rst_n) stall_cycles++;
    end
  end

  int block_tag [MAX_BLOCKS];

  function automatic void expect_block(int b);
    int tag;
    tag = tag_name.size();
    block_tag[b] = tag;
    tag_name.push_back(block_name(b));
    tag_errors.push_back(0);
    tag_count.push_back(0);
    for (int i = 0; i < block_results(b); i++) begin
      expected_word.push_back(case_res[b*8+i]);
      expected_block.push_back(tag);
    end
  endfunction

  task automatic wait_results(longint limit_cycles, string what);
    longint limit;
    limit = cycle + limit_cycles;
    while (expected_word.size() != 0 && cycle < limit) step();
    if (expected_word.size() != 0) begin
      report($sformatf("%s: %0d results still missing after %0d cycles, next %s", what, expected_word.size(),
                       limit_cycles, tag_name[expected_block[0]]));
    end
  endtask

  task automatic wait_block_results(int b, longint limit_cycles);
    longint limit;
    limit = cycle + limit_cycles;
    while (expected_block.size() != 0 && expected_block[0] <= block_tag[b] && cycle < limit) step();
    if (expected_block.size() != 0 && expected_block[0] <= block_tag[b]) begin
      report($sformatf("%s: results missing after %0d cycles", block_name(b), limit_cycles));
    end
  endtask

  task automatic wait_result_count(longint count, longint limit_cycles, string what);
    longint limit;
    limit = cycle + limit_cycles;
    while (results_received < count && cycle < limit) step();
    if (results_received < count) report($sformatf("%s: result %0d did not come", what, count));
  endtask

  // capture feeder
  typedef struct packed {
    logic         first;
    logic         last;
    logic [319:0] data;
  } beat_t;

  beat_t  feed [$];
  int     feed_gap_percent = 0;
  bit     feed_filler = 0;
  longint stream_firsts = 0;
  longint beats_taken = 0;
  longint records_taken = 0;
  longint last_beat_edge = -1;
  int     offer_kind = 0;

  task automatic push_record(int index);
    beat_t beat;
    for (int i = 0; i < 256; i++) begin
      beat.first = (i == 0);
      beat.last = (i == 255);
      beat.data = case_records[index*256+i];
      feed.push_back(beat);
    end
  endtask

  task automatic push_block(int b);
    for (int r = case_first_record[b]; r < case_first_record[b+1]; r++) push_record(r);
  endtask

  function automatic logic [319:0] random_beat();
    logic [319:0] data;
    for (int i = 0; i < 10; i++) data[i*32 +: 32] = random32();
    return data;
  endfunction

  task automatic push_junk(int count, bit first);
    beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat.first = first && (i == 0);
      beat.last = 0;
      beat.data = random_beat();
      feed.push_back(beat);
    end
  endtask

  task automatic wait_feed_empty(longint limit_cycles, string what);
    longint limit;
    limit = cycle + limit_cycles;
    while ((feed.size() != 0 || stream_firsts != 0) && cycle < limit) step();
    if (feed.size() != 0 || stream_firsts != 0) report($sformatf("%s: capture stalled with %0d beats left", what, feed.size()));
  endtask

  function automatic void offer_random(bit valid, bit first);
    logic [319:0] data;
    data = random_beat();
    cap_valid = valid;
    cap_first = first;
    cap_symbols = data[319:256];
    cap_errors = data[255:0];
  endfunction

  localparam int OFFER_NONE   = 0;
  localparam int OFFER_QUEUE  = 1;
  localparam int OFFER_FILLER = 2;
  localparam int OFFER_RESET  = 3;
  localparam int OFFER_STREAM = 4;

  initial begin : feeder
    beat_t beat;
    bit    keep;
    cap_valid = 0;
    cap_first = 0;
    cap_symbols = '0;
    cap_errors = '0;
    wait (started);
    forever begin
      step();
      if (hs_cap) begin
        beats_taken++;
        if (offer_kind == OFFER_QUEUE && feed.size() != 0) begin
          beat = feed.pop_front();
          if (beat.last) begin
            records_taken++;
            last_beat_edge = cycle;
          end
        end
        if (offer_kind == OFFER_STREAM && stream_firsts > 0) stream_firsts--;
      end

      // an offer stays until it is taken
      keep = cap_valid && !hs_cap && (offer_kind == OFFER_FILLER || (offer_kind == OFFER_QUEUE && feed.size() != 0)
                                      || (offer_kind == OFFER_STREAM && stream_firsts > 0));
      if (!rst_n) begin
        // junk without cap_first, so that a beat taken at the release starts nothing
        offer_random(1, 0);
        offer_kind = OFFER_RESET;
      end else if (!keep) begin
        if (feed_gap_percent != 0 && random_below(100) < feed_gap_percent) begin
          offer_random(0, random32() & 1);
          offer_kind = OFFER_NONE;
        end else if (feed.size() != 0) begin
          beat = feed[0];
          cap_valid = 1;
          cap_first = beat.first;
          cap_symbols = beat.data[319:256];
          cap_errors = beat.data[255:0];
          offer_kind = OFFER_QUEUE;
        end else if (stream_firsts > 0) begin
          offer_random(1, 1);
          offer_kind = OFFER_STREAM;
        end else if (feed_filler) begin
          offer_random(1, 0);
          offer_kind = OFFER_FILLER;
        end else begin
          offer_random(0, random32() & 1);
          offer_kind = OFFER_NONE;
        end
      end
    end
  end

  // result sink
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_COUNT  = 3;

  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_count = 0;

  initial begin : sink
    res_ready = 0;
    wait (started);
    forever begin
      step();
      if (hs_res && ready_count > 0) ready_count--;
      if (!rst_n) res_ready = 1;
      else if (ready_mode == READY_HIGH) res_ready = 1;
      else if (ready_mode == READY_LOW) res_ready = 0;
      else if (ready_mode == READY_RANDOM) res_ready = random_below(100) < ready_percent;
      else res_ready = ready_count > 0;
    end
  end

  // AXI master
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          addr_wait;
    int          data_wait;
    bit          hold_in_reset;
    bit          drop_at_release;
    longint      issue_cycle;
    longint      addr_cycle;
    longint      data_cycle;
    longint      resp_cycle;
    logic [1:0]  resp;
    logic [31:0] rdata;
    bit          done;
    bit          aborted;
    bit          timed_out;
  } xfer_t;

  longint axi_timeout = 3000;
  longint halves_taken = 0;

  function automatic xfer_t make_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    xfer_t x;
    x.write = 1;
    x.addr = addr;
    x.data = data;
    x.strb = strb;
    x.addr_wait = 0;
    x.data_wait = 0;
    x.hold_in_reset = 0;
    x.drop_at_release = 0;
    return x;
  endfunction

  function automatic xfer_t make_read(logic [11:0] addr);
    xfer_t x;
    x = make_write(addr, 0);
    x.write = 0;
    return x;
  endfunction

  function automatic void write_idle();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_awaddr = random32();
    s_axi_wdata = random32();
    s_axi_wstrb = random32();
    write_outstanding = 0;
  endfunction

  function automatic void read_idle();
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    s_axi_araddr = random32();
    read_outstanding = 0;
  endfunction

  task automatic axi_serve(inout xfer_t x);
    bit     addr_done;
    bit     data_done;
    bit     both_before;
    bit     waited_in_reset;
    int     addr_wait;
    int     data_wait;
    longint limit;
    addr_done = 0;
    data_done = !x.write;
    addr_wait = x.addr_wait;
    data_wait = x.data_wait;
    x.issue_cycle = cycle;
    x.addr_cycle = -1;
    x.data_cycle = -1;
    x.resp_cycle = -1;
    x.resp = 2'b11;
    x.rdata = '0;
    x.done = 0;
    x.aborted = 0;
    x.timed_out = 0;
    waited_in_reset = 0;
    limit = cycle + axi_timeout;
    if (x.write) s_axi_bready = 1;
    else s_axi_rready = 1;
    forever begin
      if (!axi_rst_n && !x.hold_in_reset) begin
        if (x.write) write_idle();
        else read_idle();
        x.aborted = 1;
        return;
      end

      // taken in full before axi_rst_n and not answered by its release
      if (!axi_rst_n && addr_done && data_done) waited_in_reset = 1;
      if (waited_in_reset && axi_rst_n && x.drop_at_release) begin
        if (x.write) write_idle();
        else read_idle();
        x.aborted = 1;
        return;
      end
      if (x.write) begin
        if (!addr_done && addr_wait <= 0 && !s_axi_awvalid) begin
          s_axi_awaddr = x.addr;
          s_axi_awvalid = 1;
        end
        if (!data_done && data_wait <= 0 && !s_axi_wvalid) begin
          s_axi_wdata = x.data;
          s_axi_wstrb = x.strb;
          s_axi_wvalid = 1;
        end
        s_axi_bready = 1;
      end else begin
        if (!addr_done && addr_wait <= 0 && !s_axi_arvalid) begin
          s_axi_araddr = x.addr;
          s_axi_arvalid = 1;
        end
        s_axi_rready = 1;
      end
      both_before = addr_done && data_done;
      step();
      if (edge_aclk) begin
        if (x.write) begin
          if (hs_aw) begin
            addr_done = 1;
            x.addr_cycle = cycle;
            halves_taken++;
            s_axi_awvalid = 0;
            s_axi_awaddr = random32();
            write_outstanding = 1;
          end
          if (hs_w) begin
            data_done = 1;
            x.data_cycle = cycle;
            halves_taken++;
            s_axi_wvalid = 0;
            s_axi_wdata = random32();
            write_outstanding = 1;
          end
          if (hs_b) begin
            if (!both_before) report($sformatf("write %h: bvalid before address and data were both taken", x.addr));
            x.resp = sampled_bresp;
            x.resp_cycle = cycle;
            x.done = 1;
            write_idle();
            return;
          end
        end else begin
          if (hs_ar) begin
            addr_done = 1;
            data_done = 1;
            x.addr_cycle = cycle;
            halves_taken++;
            s_axi_arvalid = 0;
            s_axi_araddr = random32();
            read_outstanding = 1;
          end else if (hs_r) begin
            if (!both_before) report($sformatf("read %h: rvalid before the address was taken", x.addr));
            x.resp = sampled_rresp;
            x.rdata = sampled_rdata;
            x.resp_cycle = cycle;
            x.done = 1;
            read_idle();
            return;
          end
        end
        addr_wait--;
        data_wait--;
      end
      if (cycle > limit) begin
        report($sformatf("%s %h: no response in %0d cycles", pick(x.write, "write", "read"), x.addr, axi_timeout));
        x.timed_out = 1;
        if (x.write) write_idle();
        else read_idle();
        return;
      end
    end
  endtask

  // Each AXI channel has one server process that runs every transfer. Verilator
  // copies a task into each caller, so callers only post a request here, which
  // keeps the bench quick to compile.
  xfer_t  write_slot;
  xfer_t  read_slot;
  longint write_posted = 0;
  longint write_served = 0;
  longint read_posted = 0;
  longint read_served = 0;

  initial begin : write_server
    xfer_t x;
    wait (started);
    forever begin
      wait (write_posted != write_served);
      x = write_slot;
      axi_serve(x);
      write_slot = x;
      write_served++;
    end
  end

  initial begin : read_server
    xfer_t x;
    wait (started);
    forever begin
      wait (read_posted != read_served);
      x = read_slot;
      axi_serve(x);
      read_slot = x;
      read_served++;
    end
  end

  task automatic axi_run(inout xfer_t x);
    if (x.write) begin
      wait (write_posted == write_served);
      write_slot = x;
      write_posted++;
      wait (write_posted == write_served);
      x = write_slot;
    end else begin
      wait (read_posted == read_served);
      read_slot = x;
      read_posted++;
      wait (read_posted == read_served);
      x = read_slot;
    end
  endtask

  // register accesses go through one more server, for the same reason
  bit          op_write = 0;
  bit          op_compare = 0;
  logic [11:0] op_addr = 0;
  logic [31:0] op_data = 0;
  logic [3:0]  op_strb = 0;
  logic [31:0] op_result = 0;
  string       op_what = "";
  longint      op_posted = 0;
  longint      op_served = 0;

  initial begin : register_server
    xfer_t x;
    wait (started);
    forever begin
      wait (op_posted != op_served);
      x = op_write ? make_write(op_addr, op_data, op_strb) : make_read(op_addr);
      axi_run(x);
      if (x.done && x.resp !== OKAY) report($sformatf("%s %h: response %0d", pick(op_write, "write", "read"), op_addr, x.resp));
      if (x.aborted) report($sformatf("%s %h: cut by axi_rst_n", pick(op_write, "write", "read"), op_addr));
      op_result = x.rdata;
      if (op_compare) expect32(op_what, x.rdata, op_data);
      op_served++;
    end
  end

  task automatic register_op(bit write, bit compare, logic [11:0] addr, logic [31:0] data, logic [3:0] strb, string what);
    wait (op_posted == op_served);
    op_write = write;
    op_compare = compare;
    op_addr = addr;
    op_data = data;
    op_strb = strb;
    op_what = what;
    op_posted++;
    wait (op_posted == op_served);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    register_op(1, 0, addr, data, strb, "");
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    register_op(0, 0, addr, 0, 0, "");
    data = op_result;
  endtask

  task automatic expect_read(string what, logic [11:0] addr, logic [31:0] want);
    register_op(0, 1, addr, want, 0, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // resets at a random phase of the current cycle, held for exactly 16 clk periods
  task automatic pulse_reset(bit clk_side, bit axi_side, bit hold_master = 0);
    #(random_phase());
    if (clk_side) begin
      rst_n = 0;
      clk_fall_cycle = cycle;
      reset_in_sample = 1;
      expected_word.delete();
      expected_block.delete();
      history.delete();
      feed.delete();
      stream_firsts = 0;
      gap_open = 0;
    end
    if (axi_side) begin
      axi_rst_n = 0;
      if (!hold_master) begin
        write_idle();
        read_idle();
      end
    end
    #0.001;
    if (clk_side && (cap_ready !== 0 || res_valid !== 0)) begin
      monitor_fail(MON_MASK, $sformatf("1 ps after rst_n fell: cap_ready %b res_valid %b", cap_ready, res_valid));
    end
    if (axi_side && (s_axi_awready !== 0 || s_axi_wready !== 0 || s_axi_arready !== 0)) begin
      monitor_fail(MON_MASK, "1 ps after axi_rst_n fell: an AXI ready is high");
    end
    #((RESET_CYCLES * period_ps - 1) / 1000.0);
    if (clk_side) begin
      rst_n = 1;
      clk_rise_cycle = cycle;
    end
    if (axi_side) begin
      axi_rst_n = 1;
      axi_rise_cycle = cycle;
    end
    step();
  endtask

  // configuration
  task automatic configure(int b);
    reg_write(REG_AVERAGE, block_k(b));
    reg_write(REG_ITER, block_iterations(b) - 1);
    reg_write(REG_THRESH, block_threshold(b));
  endtask

  function automatic bit same_config(int a, int b);
    return case_params[a+1] == case_params[b+1];
  endfunction

  task automatic wait_state(int state, longint limit_cycles, string what, int poll = 64);
    logic [31:0] status;
    longint      limit;
    limit = cycle + limit_cycles;
    forever begin
      read_status(status);
      if (status[1:0] == state) return;
      if (cycle > limit) begin
        report($sformatf("%s: state %0d not reached in %0d cycles, STATUS %h", what, state, limit_cycles, status));
        return;
      end
      wait_cycles(poll);
    end
  endtask

  // block number (blocks finished before it) is running its correlation
  task automatic wait_block_running(int finished, longint limit_cycles, string what, int poll = 256);
    logic [31:0] status;
    logic [31:0] blocks;
    longint      limit;
    limit = cycle + limit_cycles;
    forever begin
      reg_read(REG_BLOCKS, blocks);
      read_status(status);
      if (blocks == finished && (status[1:0] == STATE_CORRELATE || status[12:4] != 0)) return;
      if (blocks > finished || cycle > limit) begin
        report($sformatf("%s: block %0d not seen running, BLOCKS %0d STATUS %h", what, finished, blocks, status));
        return;
      end
      wait_cycles(poll);
    end
  endtask

  task automatic wait_blocks(int count, longint limit_cycles, string what);
    logic [31:0] blocks;
    longint      limit;
    limit = cycle + limit_cycles;
    forever begin
      reg_read(REG_BLOCKS, blocks);
      if (blocks == count) return;
      if (cycle > limit) begin
        report($sformatf("%s: BLOCKS %0d, expected %0d", what, blocks, count));
        return;
      end
      wait_cycles(64);
    end
  endtask

  // window
  task automatic window_compare(string name, int space, int count, int offset, int which);
    logic [31:0] value;
    logic [31:0] want;
    int          wrong;
    check_begin(name);
    reg_write(REG_WIN_ADDR, space << 12);
    wrong = 0;
    for (int i = 0; i < count; i++) begin
      reg_read(REG_WIN_DATA, value);
      if (which == 0) want = case_c[offset+i];
      else if (which == 1) want = case_resid[offset+i];
      else if (which == 2) want = (i < 9) ? case_r[offset+i] : 32'h0;
      else want = 32'h0;
      if (value !== want) begin
        wrong++;
        if (wrong <= 5) expect32($sformatf("index %0d", i), value, want);
        else check_errors++;
      end
    end
    expect_read("WIN_ADDR after the reads", REG_WIN_ADDR, (space << 12) | count);
    check_end(wrong == 0 ? $sformatf("%0d values", count) : $sformatf("%0d of %0d wrong", wrong, count));
  endtask

  task automatic held_checks(int b);
    window_compare({block_name(b), " lag sums before the solve"}, SPACE_LAGS, 2048, b * 2048, 0);
    window_compare({block_name(b), " R sums"}, SPACE_R, 12, b * 9, 2);
  endtask

  task automatic idle_checks(int b);
    window_compare({block_name(b), " residual lags after the solve"}, SPACE_LAGS, 2048, b * 2048, 1);
    history_check({block_name(b), " result history"});
  endtask

  // entry 0 is the newest result; entries older than the last rst_n read as zero
  task automatic history_check(string name, int pending = 0);
    logic [31:0] value;
    logic [31:0] known [$];
    known = history;
    for (int i = 0; i < pending; i++) known.push_back(expected_word[i]);
    check_begin(name);
    reg_write(REG_WIN_ADDR, SPACE_HISTORY << 12);
    for (int i = 0; i < 10; i++) begin
      reg_read(REG_WIN_DATA, value);
      if (i < 8 && i < known.size()) expect32($sformatf("entry %0d", i), value, known[known.size() - 1 - i]);
      else expect32($sformatf("entry %0d", i), value, 0);
    end
    check_end($sformatf("%0d entries pushed since rst_n", known.size() < 8 ? known.size() : 8));
  endtask

  // runs one block with CTRL.hold set: sums checked while held, residual after the solve
  task automatic held_block(int b);
    logic [31:0] status;
    longint      earlier;
    configure(b);
    reg_write(REG_CTRL, 32'h3);
    push_block(b);
    expect_block(b);
    earlier = results_received;
    wait_state(STATE_HELD, (1 << block_k(b)) * BLOCK_CYCLES, {block_name(b), " hold"});
    check_begin({block_name(b), " held before the solve"});
    read_status(status);
    expect32("STATUS state", status[1:0], STATE_HELD);
    expect32("STATUS records done", status[12:4], 1 << block_k(b));
    expect32("STATUS result FIFO entries", status[23:20], 0);
    check_end();
    held_checks(b);
    check_begin({block_name(b), " no result while held"});
    wait_cycles(300);
    read_status(status);
    expect32("STATUS state", status[1:0], STATE_HELD);
    expect32("results out while held", results_received - earlier, 0);
    check_end();
    reg_write(REG_CTRL, 32'h0);
    check_begin({block_name(b), " solve starts when hold is cleared"});
    read_status(status);
    expect32("STATUS state", status[1:0], STATE_SOLVE);
    check_end();
    wait_block_results(b, BLOCK_CYCLES / 8);
    wait_state(STATE_IDLE, 2000, {block_name(b), " end"});
    wait_cycles(1000);
    idle_checks(b);
    window_compare({block_name(b), " R sums after the solve"}, SPACE_R, 9, b * 9, 2);
  endtask

  task automatic check_clk_reset_state(string name);
    check_begin({name, ": ports after rst_n"});
    fork
      for (int i = 0; i < 64; i++) begin
        if (res_valid !== 0) report($sformatf("%s: res_valid %b %0d cycles after the release", check_name, res_valid, i));
        if (cap_ready !== 1 && i >= 8) report($sformatf("%s: cap_ready %b %0d cycles after the release", check_name, cap_ready, i));
        if ($isunknown({s_axi_bvalid, s_axi_rvalid, scan_out, res_delay, res_strength, res_last})) begin
          report($sformatf("%s: unknown output", check_name));
        end
        step();
      end
      expect_read("ITER read in the first cycle", REG_ITER, 7);
    join
    check_end();
    check_begin({name, ": registers after rst_n"});
    expect_read("CTRL", REG_CTRL, 0);
    expect_read("AVERAGE", REG_AVERAGE, 0);
    expect_read("ITER", REG_ITER, 7);
    expect_read("THRESH", REG_THRESH, 0);
    expect_read("STATUS", REG_STATUS, 0);
    expect_read("FRAMING", REG_FRAMING, 0);
    expect_read("BLOCKS", REG_BLOCKS, 0);
    expect_read("WIN_ADDR", REG_WIN_ADDR, 0);
    check_end();
    history_check({name, ": result history after rst_n"});
  endtask

  // rules for a transfer that met an rst_n pulse
  function automatic void judge_clk_reset(xfer_t x, logic [31:0] earlier, string what);
    longint taken;
    longint first_half;
    taken = x.addr_cycle;
    first_half = x.addr_cycle;
    if (x.write) begin
      if (x.data_cycle > taken) taken = x.data_cycle;
      if (x.data_cycle < first_half) first_half = x.data_cycle;
    end
    if (!x.done) begin
      report($sformatf("%s: no response", what));
      return;
    end
    if (x.resp !== OKAY && x.resp !== SLVERR) report($sformatf("%s: response %0d", what, x.resp));
    if (taken <= clk_rise_cycle && x.resp_cycle > clk_fall_cycle + AXI_TAKE_CYCLES + 1 && x.resp !== SLVERR) begin
      report($sformatf("%s: taken at edge %0d, answered OKAY at edge %0d, rst_n fell after edge %0d",
                       what, taken, x.resp_cycle, clk_fall_cycle));
    end
    // rst_n asserts at once, so a transfer taken while it is low meets the reset
    if (taken > clk_fall_cycle && taken <= clk_rise_cycle && x.resp !== SLVERR) begin
      report($sformatf("%s: taken at edge %0d with rst_n low (it fell after edge %0d), response %0d",
                       what, taken, clk_fall_cycle, x.resp));
    end
    if (x.write && first_half <= clk_rise_cycle && taken > clk_rise_cycle && x.resp !== SLVERR) begin
      report($sformatf("%s: one half taken before the release and one after, response %0d", what, x.resp));
    end
    if (!x.write && x.resp === OKAY) begin
      if (taken > clk_rise_cycle && x.rdata !== 0) report($sformatf("%s: read after the reset gave %h", what, x.rdata));
      if (taken <= clk_rise_cycle && x.rdata !== earlier && x.rdata !== 0) begin
        report($sformatf("%s: read gave %h, held %h", what, x.rdata, earlier));
      end
    end
  endfunction

  // workload
  task automatic test_workload();
    longint largest;
    bit     varied;
    load_case("workload");
    require(case_blocks >= 2, "workload needs two blocks or more");
    for (int b = 0; b < case_blocks; b++) begin
      require(block_k(b) == 0 && block_iterations(b) == 8, $sformatf("workload block %0d is not k = 0 with 8 iterations", b));
    end
    ready_mode = READY_HIGH;
    feed_filler = 1;
    configure(0);
    reg_write(REG_CTRL, 32'h1);
    stall_cycles = 0;
    for (int b = 0; b < case_blocks; b++) begin
      push_block(b);
      expect_block(b);
    end

    // both banks used
    while (records_taken < 2 && cycle < 5000) step();
    check_begin("cap_ready falls after the record that fills the last bank");
    expect32("records taken", records_taken, 2);
    expect32("stalls before the second record completed", stall_cycles, 0);
    expect32("cap_ready after the second record", cap_ready, 0);
    step();
    expect32("cap_ready one cycle later", cap_ready, 0);
    check_end();

    varied = 0;
    for (int b = 1; b < case_blocks; b++) if (!same_config(b, b - 1)) varied = 1;
    if (varied) begin
      for (int b = 1; b < case_blocks; b++) begin
        wait_block_running(b - 1, 2 * BLOCK_CYCLES, "workload", 1024);
        configure(b);
      end
    end
    wait_results(case_blocks * BLOCK_CYCLES + 20000, "workload");

    check_begin("record time");
    expect32("blocks ended", last_cycles.size(), case_blocks);
    largest = 0;
    for (int i = 1; i < last_cycles.size(); i++) begin
      $display("block %0d to block %0d: %0d cycles between last results", i - 1, i, last_cycles[i] - last_cycles[i-1]);
      if (last_cycles[i] - last_cycles[i-1] > largest) largest = last_cycles[i] - last_cycles[i-1];
    end
    check_end($sformatf("%0d cycles", largest));
    $display("FIGURE record_cycles %0d", largest);

    check_begin("workload end state");
    expect_read("BLOCKS", REG_BLOCKS, case_blocks);
    check_end();
  endtask

  // reflections: lag sums, R sums and the stop bit, then the residual
  task automatic test_reflections();
    bit found [3];
    load_case("reflections");
    for (int i = 0; i < 3; i++) found[i] = 0;
    for (int b = 0; b < case_blocks; b++) begin
      for (int i = 0; i < block_results(b); i++) begin
        if (case_res[b*8+i][27:16] == 5) found[0] = 1;
        if (case_res[b*8+i][27:16] == 1000) found[1] = 1;
        if (case_res[b*8+i][27:16] == 2040) found[2] = 1;
      end
    end
    require(found[0] && found[1] && found[2], "reflections case lacks results at lags 5, 1000 and 2040");

    // The first two passes share a word unless the column count is a
    // multiple of 8, and only nonzero sums show a lane written from the
    // wrong pass.
    for (int lag = 0; lag < 2 * COLUMNS; lag++) begin
      require(case_c[lag] != 0, $sformatf("reflections case has C[%0d] = 0", lag));
    end
    ready_mode = READY_HIGH;
    for (int b = 0; b < case_blocks; b++) held_block(b);
    window_same_cycle();
  endtask

  // a WIN_ADDR write and a WIN_DATA read issued together, and offset by a few aclk cycles
  task automatic window_same_cycle();
    logic [31:0] entries [8];
    logic [31:0] index;
    xfer_t       write_x;
    xfer_t       read_x;
    int          old_index;
    int          new_index;
    int          outcome;
    int          previous;
    string       line;
    check_begin("WIN_ADDR write against WIN_DATA read");
    reg_write(REG_WIN_ADDR, SPACE_HISTORY << 12);
    for (int i = 0; i < 8; i++) reg_read(REG_WIN_DATA, entries[i]);
    old_index = -1;
    new_index = -1;
    for (int i = 0; i < 7 && old_index < 0; i++) begin
      for (int j = i + 1; j < 7; j++) begin
        if (entries[i] != entries[j] && entries[i] != entries[j+1] && old_index < 0) begin
          old_index = i;
          new_index = j;
        end
      end
    end
    require(old_index >= 0, "no two distinct history entries");
    previous = 0;
    line = "";
    for (int offset = -3; offset <= 3 && old_index >= 0; offset++) begin
      reg_write(REG_WIN_ADDR, (SPACE_HISTORY << 12) | old_index);
      align_aclk();
      write_x = make_write(REG_WIN_ADDR, (SPACE_HISTORY << 12) | new_index);
      read_x = make_read(REG_WIN_DATA);
      write_x.addr_wait = offset < 0 ? -offset : 0;
      write_x.data_wait = write_x.addr_wait;
      read_x.addr_wait = offset > 0 ? offset : 0;
      fork
        axi_run(write_x);
        axi_run(read_x);
      join
      reg_read(REG_WIN_ADDR, index);
      if (read_x.rdata === entries[old_index] && index === ((SPACE_HISTORY << 12) | new_index)) outcome = 1;
      else if (read_x.rdata === entries[new_index] && index === ((SPACE_HISTORY << 12) | (new_index + 1))) outcome = 2;
      else begin
        outcome = 0;
        report($sformatf("%s: read offset %0d aclk: data %h index %h (old entry %h, new entry %h)", check_name, offset,
                         read_x.rdata, index, entries[old_index], entries[new_index]));
      end
      if (outcome == 1 && previous == 2) report($sformatf("%s: read offset %0d used the old index after a later offset used the new", check_name, offset));
      if (outcome != 0) previous = outcome;
      line = {line, pick(outcome == 1, " old", pick(outcome == 2, " new", " bad"))};
      if (offset == -3 && outcome != 1) report($sformatf("%s: a read 3 aclk cycles ahead did not use the old index", check_name));
      if (offset == 3 && outcome != 2) report($sformatf("%s: a read 3 aclk cycles behind did not use the new index", check_name));
      if (offset == 0 && outcome != 1) report($sformatf("%s: a read taken with the write did not use the old index", check_name));
    end
    check_end({"read offsets -3 to 3:", line});
  endtask

  // averaging, records done, configuration written in mid-block
  task automatic test_average();
    logic [31:0] status;
    bit          seen [256];
    int          last_seen;
    int          k;
    bit          k1;
    bit          k2;
    load_case("average");
    k1 = 0;
    k2 = 0;
    for (int b = 0; b < case_blocks; b++) begin
      if (block_k(b) == 1) k1 = 1;
      if (block_k(b) == 2) k2 = 1;
    end
    require(k1 && k2, "average case lacks a block with k = 1 and one with k = 2");
    ready_mode = READY_HIGH;
    configure(0);
    reg_write(REG_CTRL, 32'h3);
    for (int b = 0; b < case_blocks; b++) begin
      push_block(b);
      expect_block(b);
    end
    for (int b = 0; b < case_blocks; b++) begin
      k = block_k(b);
      wait_block_running(b, 2 * BLOCK_CYCLES, block_name(b), 128);

      // wrong values first, then the next block's own, both in mid-block
      reg_write(REG_AVERAGE, k > 0 ? k - 1 : 1);
      reg_write(REG_ITER, (block_iterations(b) + 2) % 8);
      reg_write(REG_THRESH, block_threshold(b) ^ 24'h5A5A5A);

      // run cleared in mid-block must let the block finish
      if (b > 0) reg_write(REG_CTRL, 32'h2);

      for (int i = 0; i < 256; i++) seen[i] = 0;
      last_seen = 0;
      check_begin({block_name(b), " records done"});
      forever begin
        read_status(status);
        if (status[1:0] == STATE_HELD) break;
        if (status[1:0] == STATE_CORRELATE) begin
          if (status[12:4] < last_seen || status[12:4] >= (1 << k)) begin
            report($sformatf("%s: records done %0d after %0d", check_name, status[12:4], last_seen));
          end else begin
            seen[status[12:4]] = 1;
            last_seen = status[12:4];
          end
        end
        if (status[12:4] == (1 << k) - 1 && b + 1 < case_blocks && !seen[255]) begin
          configure(b + 1);
          seen[255] = 1;
        end
        if (cycle > watchdog_cycles) break;
        wait_cycles(1000);
      end
      for (int i = 0; i < (1 << k); i++) begin
        if (!seen[i]) report($sformatf("%s: records done never read %0d", check_name, i));
      end
      expect32("records done while held", status[12:4], 1 << k);
      check_end();
      if (b + 1 < case_blocks && !seen[255]) configure(b + 1);

      held_checks(b);
      reg_write(REG_CTRL, 32'h0);
      wait_block_results(b, BLOCK_CYCLES / 8);
      wait_state(STATE_IDLE, 2000, {block_name(b), " end"});
      wait_cycles(500);
      idle_checks(b);
      if (b + 1 < case_blocks) reg_write(REG_CTRL, 32'h3);
    end
  endtask

  // threshold stops, results held across the end of a block, a full FIFO
  task automatic test_threshold();
    logic [31:0] status;
    longint      count;
    longint      first;
    int          middle;
    load_case("threshold");
    require(case_blocks == 3, "threshold case needs 3 blocks");
    require(block_results(0) == 1 && case_res[0] == 32'h8000_0000, "threshold block 0 is not empty");
    middle = block_results(1);
    require(middle > 1 && middle < block_iterations(1), "threshold block 1 does not stop at a middle sweep");
    require(block_results(2) == 8 && block_iterations(2) == 8, "threshold block 2 does not run all 8 sweeps");
    ready_mode = READY_HIGH;

    configure(0);
    reg_write(REG_CTRL, 32'h1);
    push_block(0);
    expect_block(0);
    push_block(1);
    expect_block(1);
    wait_block_running(0, BLOCK_CYCLES, block_name(0));
    configure(1);
    wait_block_results(0, 2 * BLOCK_CYCLES);
    ready_mode = READY_LOW;
    wait_block_running(1, 2 * BLOCK_CYCLES, block_name(1));
    configure(2);

    // block 1 ends into a FIFO that nobody reads
    wait_blocks(2, 2 * BLOCK_CYCLES, block_name(1));
    wait_state(STATE_IDLE, 1000, block_name(1));
    wait_cycles(2000);
    check_begin("results kept while res_ready is low and the block is idle");
    read_status(status);
    expect32("STATUS state", status[1:0], STATE_IDLE);
    expect32("STATUS result FIFO entries", status[23:20], middle);
    expect32("results out", results_received, 1);
    expect32("res_valid", res_valid, 1);
    check_end();
    window_compare({block_name(1), " residual lags read while idle"}, SPACE_LAGS, 2048, 2048, 1);
    history_check({block_name(1), " history while idle"}, middle);

    // all but one leave on consecutive edges
    count = results_received;
    ready_count = middle - 1;
    ready_mode = READY_COUNT;
    wait_cycles(middle + 20);
    check_begin("held results leave on consecutive edges");
    expect32("results out", results_received - count, middle - 1);
    for (int i = 1; i < middle - 1; i++) begin
      expect32($sformatf("edge of result %0d", i), result_cycles[count + i] - result_cycles[count + i - 1], 1);
    end
    expect32("res_valid with one left", res_valid, 1);
    check_end();

    // block 2 fills the FIFO and stalls on its last push
    push_block(2);
    expect_block(2);
    wait_blocks(2, 10, block_name(2));
    wait_state(STATE_SOLVE, 2 * BLOCK_CYCLES, block_name(2));
    first = cycle;
    forever begin
      read_status(status);
      if (status[23:20] == 8 || cycle > first + 4000) break;
      wait_cycles(32);
    end
    wait_cycles(3000);
    check_begin("a full result FIFO stalls the solver");
    read_status(status);
    expect32("STATUS state", status[1:0], STATE_SOLVE);
    expect32("STATUS result FIFO entries", status[23:20], 8);
    expect_read("BLOCKS", REG_BLOCKS, 2);
    check_end();

    count = results_received;
    ready_mode = READY_HIGH;
    wait_results(4000, block_name(2));
    check_begin("full FIFO drains on consecutive edges");
    expect32("results out", results_received - count, 9);
    for (int i = 1; i < 8 && count + i < result_cycles.size(); i++) begin
      expect32($sformatf("edge of result %0d", i), result_cycles[count + i] - result_cycles[count + i - 1], 1);
    end
    check_end();
    wait_cycles(300);
    check_begin("threshold end state");
    expect_read("BLOCKS", REG_BLOCKS, 3);
    read_status(status);
    expect32("STATUS state", status[1:0], STATE_IDLE);
    expect32("res_valid", res_valid, 0);
    check_end();
  endtask

  // repeated delay and extreme values under back-pressure on both ports
  task automatic test_repeat_extremes();
    bit repeated;
    bit high;
    bit low;
    bit near_zero;
    bit near_end;
    load_case("repeat");
    repeated = 0;
    for (int b = 0; b < case_blocks; b++) begin
      for (int i = 0; i < block_results(b); i++) begin
        for (int j = 0; j < i; j++) if (case_res[b*8+i][27:16] == case_res[b*8+j][27:16]) repeated = 1;
      end
    end
    require(repeated, "repeat case reports no delay twice");
    feed_gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    configure(0);
    reg_write(REG_CTRL, 32'h1);
    for (int b = 0; b < case_blocks; b++) begin
      push_block(b);
      expect_block(b);
    end
    for (int b = 1; b < case_blocks; b++) begin
      wait_block_running(b - 1, 2 * BLOCK_CYCLES, "repeat");
      configure(b);
    end
    wait_results(case_blocks * BLOCK_CYCLES * 2, "repeat");
    wait_state(STATE_IDLE, 2000, "repeat end");
    reg_write(REG_CTRL, 32'h0);
    idle_checks(case_blocks - 1);

    load_case("extremes");
    high = 0;
    low = 0;
    near_zero = 0;
    near_end = 0;
    for (int i = 0; i < case_first_record[case_blocks] * 256 * 32; i++) begin
      if (case_records[i/32][(i%32)*8 +: 8] == 8'h7F) high = 1;
      if (case_records[i/32][(i%32)*8 +: 8] == 8'h80) low = 1;
    end
    for (int b = 0; b < case_blocks; b++) begin
      for (int i = 0; i < block_results(b); i++) begin
        if (case_res[b*8+i][27:16] < 8) near_zero = 1;
        if (case_res[b*8+i][27:16] > 2039) near_end = 1;
      end
    end
    require(high && low, "extremes case has no errors at +127 and -128");
    require(near_zero && near_end, "extremes case has no results near lags 0 and 2047");
    for (int b = 0; b < case_blocks; b++) held_block(b);
  endtask

  // ties: the lowest lag wins a tie at every level of the search. The case's
  // peak must tie across the halves of one lag word, where the search's last
  // compare decides, and the first result must be the lower of the two lags.
  task automatic test_ties();
    logic [31:0] peak;
    logic [31:0] size;
    int          low;
    bit          across;
    load_case("ties");
    peak = 0;
    low = -1;
    for (int lag = 0; lag < 2048; lag++) begin
      size = case_c[lag][31] ? -case_c[lag] : case_c[lag];
      if (size > peak) begin
        peak = size;
        low = lag;
      end
    end
    across = 0;
    for (int lag = low + 1; lag < (low / 8 + 1) * 8; lag++) begin
      size = case_c[lag][31] ? -case_c[lag] : case_c[lag];
      if (size == peak && low % 8 < 4 && lag % 8 >= 4) across = 1;
    end
    require(across, "ties case has no tie across the halves of a lag word at its peak");
    require(case_res[0][27:16] == low, "ties case does not report the lowest lag at its peak first");
    ready_mode = READY_HIGH;
    feed_gap_percent = 0;
    for (int b = 0; b < case_blocks; b++) held_block(b);
  endtask

  // framing faults, FRAMING count, saturation and clear
  task automatic test_framing();
    logic [31:0] value;
    longint      start;
    load_case("framing");
    ready_mode = READY_HIGH;
    feed_gap_percent = 20;
    configure(0);
    reg_write(REG_CTRL, 32'h1);
    expect_block(0);

    // before the first cap_first, two restarts, the record, then beats after it
    push_junk(300, 0);
    push_junk(100, 1);
    push_junk(50, 1);
    push_block(0);
    push_junk(300, 0);
    wait_feed_empty(5000, "framing faults");
    check_begin("framing faults");
    expect_read("FRAMING", REG_FRAMING, 2);
    wait_cycles(600);
    read_status(value);
    expect32("STATUS state", value[1:0], STATE_CORRELATE);
    expect32("cap_ready with the other bank free", cap_ready, 1);
    check_end();

    check_begin("FRAMING clears on any write");
    reg_write(REG_FRAMING, 32'h0000_1234);
    expect_read("FRAMING", REG_FRAMING, 0);
    reg_write(REG_FRAMING, 32'h0000_0000);
    expect_read("FRAMING", REG_FRAMING, 0);
    check_end();

    // every cap_first after the first restarts a record
    feed_gap_percent = 0;
    stream_firsts = 1000;
    wait_feed_empty(3000, "framing stream");
    check_begin("FRAMING counts restarts");
    expect_read("FRAMING", REG_FRAMING, 999);
    check_end();
    stream_firsts = 65000;
    wait_feed_empty(70000, "framing stream");
    check_begin("FRAMING saturates");
    expect_read("FRAMING", REG_FRAMING, 16'hFFFF);
    check_end();

    // a clear that meets a framing error in its cycle wins
    stream_firsts = 1000000;
    wait_cycles(50);
    start = cycle;
    reg_write(REG_FRAMING, 32'hFFFF_FFFF);
    stream_firsts = 0;
    step();
    reg_read(REG_FRAMING, value);
    check_begin("FRAMING clear during framing errors");
    if (value >= cycle - start || value[31:16] != 0) begin
      report($sformatf("%s: FRAMING %0d after a clear %0d cycles before", check_name, value, cycle - start));
    end
    check_end($sformatf("%0d counted after the clear", value));

    wait_results(2 * BLOCK_CYCLES, "framing");
    check_begin("framing end state");
    expect_read("BLOCKS", REG_BLOCKS, 1);
    check_end();
  endtask

  // register map
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    xfer_t       write_x;
    xfer_t       read_x;
    int          previous;
    string       line;
    logic [11:0] unmapped [] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h044, 12'h048, 12'h04C,
                                 12'h050, 12'h060, 12'h064, 12'h080, 12'h0A4, 12'h100, 12'h104, 12'h200,
                                 12'h424, 12'h800, 12'h808, 12'h820, 12'h824, 12'hFE4, 12'hFFC};

    check_begin("reset values");
    expect_read("INFO", REG_INFO, (PASSES << 8) | COLUMNS);
    expect_read("CTRL", REG_CTRL, 0);
    expect_read("AVERAGE", REG_AVERAGE, 0);
    expect_read("ITER", REG_ITER, 7);
    expect_read("THRESH", REG_THRESH, 0);
    expect_read("STATUS", REG_STATUS, 0);
    expect_read("FRAMING", REG_FRAMING, 0);
    expect_read("BLOCKS", REG_BLOCKS, 0);
    expect_read("WIN_ADDR", REG_WIN_ADDR, 0);
    check_end();

    check_begin("INFO");
    reg_read(REG_INFO, value);
    if (value[7:0] < 12 || value[7:0] > 20) report($sformatf("%s: NUM_COLUMNS %0d", check_name, value[7:0]));
    else expect32("passes per record", value[15:8], (2048 + value[7:0] - 1) / value[7:0] + 1);
    expect32("upper half", value[31:16], 0);
    check_end($sformatf("%0d columns, %0d passes", value[7:0], value[15:8]));

    check_begin("read-write fields");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_write(REG_AVERAGE, 32'hFFFF_FFFF);
    reg_write(REG_ITER, 32'hFFFF_FFFF);
    reg_write(REG_THRESH, 32'hFFFF_FFFF);
    reg_write(REG_WIN_ADDR, 32'hFFFF_FFFF);
    expect_read("CTRL ones", REG_CTRL, 32'h3);
    expect_read("AVERAGE ones", REG_AVERAGE, 32'h8);
    expect_read("ITER ones", REG_ITER, 32'h7);
    expect_read("THRESH ones", REG_THRESH, 32'hFF_FFFF);
    expect_read("WIN_ADDR ones", REG_WIN_ADDR, 32'h3FFF);
    reg_write(REG_CTRL, 0);
    reg_write(REG_AVERAGE, 0);
    reg_write(REG_ITER, 0);
    reg_write(REG_THRESH, 0);
    reg_write(REG_WIN_ADDR, 0);
    expect_read("CTRL zero", REG_CTRL, 0);
    expect_read("AVERAGE zero", REG_AVERAGE, 0);
    expect_read("ITER zero", REG_ITER, 0);
    expect_read("THRESH zero", REG_THRESH, 0);
    expect_read("WIN_ADDR zero", REG_WIN_ADDR, 0);
    reg_write(REG_THRESH, 32'hA5A5_A5A5);
    expect_read("THRESH A5", REG_THRESH, 32'hA5_A5A5);
    reg_write(REG_THRESH, 32'h5A5A_5A5A);
    expect_read("THRESH 5A", REG_THRESH, 32'h5A_5A5A);
    reg_write(REG_WIN_ADDR, 32'h5A5A_5A5A);
    expect_read("WIN_ADDR 5A", REG_WIN_ADDR, 32'h1A5A);
    reg_write(REG_WIN_ADDR, 32'hA5A5_A5A5);
    expect_read("WIN_ADDR A5", REG_WIN_ADDR, 32'h25A5);
    reg_write(REG_CTRL, 32'h1);
    expect_read("CTRL run", REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h2);
    expect_read("CTRL hold", REG_CTRL, 32'h2);
    reg_write(REG_CTRL, 32'h0);
    check_end();

    check_begin("AVERAGE and ITER values");
    for (int v = 0; v < 16; v++) begin
      reg_write(REG_AVERAGE, {random32() & 32'hFFFF_FFF0} | v);
      expect_read($sformatf("AVERAGE written %0d", v), REG_AVERAGE, v > 8 ? 8 : v);
    end
    for (int v = 0; v < 8; v++) begin
      reg_write(REG_ITER, {random32() & 32'hFFFF_FFF8} | v);
      expect_read($sformatf("ITER written %0d", v), REG_ITER, v);
    end
    check_end();

    check_begin("byte strobes");
    reg_write(REG_THRESH, 0);
    reg_write(REG_THRESH, 32'hFFFF_FFFF, 4'b0001);
    expect_read("THRESH byte 0", REG_THRESH, 32'h00_00FF);
    reg_write(REG_THRESH, 32'hFFFF_FFFF, 4'b0010);
    expect_read("THRESH byte 1", REG_THRESH, 32'h00_FFFF);
    reg_write(REG_THRESH, 32'hFFFF_FFFF, 4'b0100);
    expect_read("THRESH byte 2", REG_THRESH, 32'hFF_FFFF);
    reg_write(REG_THRESH, 32'h0000_0000, 4'b1000);
    expect_read("THRESH byte 3", REG_THRESH, 32'hFF_FFFF);
    reg_write(REG_THRESH, 32'h0000_0000, 4'b0000);
    expect_read("THRESH no strobe", REG_THRESH, 32'hFF_FFFF);
    reg_write(REG_THRESH, 32'h0000_0000, 4'b0010);
    expect_read("THRESH byte 1 cleared", REG_THRESH, 32'hFF_00FF);
    reg_write(REG_THRESH, 32'h0000_0000, 4'b0101);
    expect_read("THRESH bytes 0 and 2 cleared", REG_THRESH, 32'h00_0000);
    reg_write(REG_CTRL, 32'h3, 4'b1110);
    expect_read("CTRL upper strobes", REG_CTRL, 0);
    reg_write(REG_CTRL, 32'h3, 4'b0001);
    expect_read("CTRL byte 0", REG_CTRL, 32'h3);
    reg_write(REG_CTRL, 32'h0, 4'b0000);
    expect_read("CTRL no strobe", REG_CTRL, 32'h3);
    reg_write(REG_CTRL, 32'h0, 4'b0001);
    expect_read("CTRL cleared", REG_CTRL, 0);
    reg_write(REG_AVERAGE, 32'h7);
    reg_write(REG_AVERAGE, 32'h5, 4'b0000);
    expect_read("AVERAGE no strobe", REG_AVERAGE, 32'h7);
    reg_write(REG_AVERAGE, 32'h5, 4'b0001);
    expect_read("AVERAGE byte 0", REG_AVERAGE, 32'h5);
    reg_write(REG_ITER, 32'h2, 4'b1110);
    expect_read("ITER upper strobes", REG_ITER, 32'h7);
    reg_write(REG_WIN_ADDR, 32'h0);
    reg_write(REG_WIN_ADDR, 32'h3FFF, 4'b0010);
    expect_read("WIN_ADDR byte 1", REG_WIN_ADDR, 32'h3F00);
    reg_write(REG_WIN_ADDR, 32'h3FFF, 4'b0001);
    expect_read("WIN_ADDR byte 0", REG_WIN_ADDR, 32'h3FFF);
    reg_write(REG_WIN_ADDR, 32'h0, 4'b0001);
    expect_read("WIN_ADDR byte 0 cleared", REG_WIN_ADDR, 32'h3F00);
    reg_write(REG_WIN_ADDR, 32'h0, 4'b0010);
    expect_read("WIN_ADDR byte 1 cleared", REG_WIN_ADDR, 32'h0);
    check_end();

    check_begin("read-only registers");
    reg_write(REG_WIN_ADDR, 32'h1005);
    reg_write(REG_INFO, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_BLOCKS, 32'hFFFF_FFFF);
    reg_write(REG_WIN_DATA, 32'hFFFF_FFFF);
    expect_read("INFO", REG_INFO, (PASSES << 8) | COLUMNS);
    expect_read("STATUS", REG_STATUS, 0);
    expect_read("BLOCKS", REG_BLOCKS, 0);
    expect_read("WIN_ADDR after a WIN_DATA write", REG_WIN_ADDR, 32'h1005);
    check_end();

    check_begin("window index");
    reg_write(REG_WIN_ADDR, 32'h1FFE);
    reg_read(REG_WIN_DATA, value);
    expect_read("index after one read", REG_WIN_ADDR, 32'h1FFF);
    reg_read(REG_WIN_DATA, value);
    expect_read("index wraps at 4095", REG_WIN_ADDR, 32'h1000);
    reg_write(REG_WIN_ADDR, (SPACE_R << 12) | 9);
    for (int i = 9; i < 12; i++) begin
      reg_read(REG_WIN_DATA, value);
      expect32($sformatf("R sum %0d", i), value, 0);
    end
    reg_write(REG_WIN_ADDR, (SPACE_HISTORY << 12) | 8);
    for (int i = 8; i < 11; i++) begin
      reg_read(REG_WIN_DATA, value);
      expect32($sformatf("history entry %0d", i), value, 0);
    end
    reg_write(REG_WIN_ADDR, (SPACE_LAGS << 12) | 2047);
    reg_read(REG_WIN_DATA, value);
    expect_read("index after lag 2047", REG_WIN_ADDR, 32'h0800);
    check_end();

    check_begin("address bits 1 and 0");
    reg_write(REG_THRESH | 12'h1, 32'h12_3456);
    expect_read("THRESH", REG_THRESH, 32'h12_3456);
    expect_read("THRESH at offset 3", REG_THRESH | 12'h3, 32'h12_3456);
    reg_write(REG_ITER | 12'h2, 32'h3);
    expect_read("ITER", REG_ITER, 32'h3);
    reg_write(REG_CTRL | 12'h3, 32'h2);
    expect_read("CTRL at offset 1", REG_CTRL | 12'h1, 32'h2);
    reg_write(REG_CTRL, 0);
    check_end();

    check_begin("unmapped addresses");
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_AVERAGE, 32'h3);
    reg_write(REG_ITER, 32'h5);
    reg_write(REG_THRESH, 32'h65_4321);
    reg_write(REG_WIN_ADDR, 32'h2003);
    foreach (unmapped[i]) begin
      expect_read($sformatf("read %h", unmapped[i]), unmapped[i], 0);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    expect_read("CTRL", REG_CTRL, 32'h2);
    expect_read("AVERAGE", REG_AVERAGE, 32'h3);
    expect_read("ITER", REG_ITER, 32'h5);
    expect_read("THRESH", REG_THRESH, 32'h65_4321);
    expect_read("WIN_ADDR", REG_WIN_ADDR, 32'h2003);
    expect_read("FRAMING", REG_FRAMING, 0);
    reg_write(REG_CTRL, 0);
    check_end($sformatf("%0d addresses", unmapped.size()));

    check_begin("write address and data in either order");
    for (int order = 0; order < 4; order++) begin
      new_value = random32() & 32'hFF_FFFF;
      align_aclk();
      write_x = make_write(REG_THRESH, new_value);
      write_x.addr_wait = order == 1 ? 3 : order == 3 ? 1 : 0;
      write_x.data_wait = order == 2 ? 3 : 0;
      axi_run(write_x);
      expect32($sformatf("order %0d response", order), write_x.resp, OKAY);
      expect_read($sformatf("order %0d THRESH", order), REG_THRESH, new_value);
    end
    check_end("together, data first, address first");

    check_begin("read while a write waits for its data");
    reg_write(REG_ITER, 32'h6);
    write_x = make_write(REG_THRESH, 32'h00_0ABC);
    write_x.data_wait = 12;
    read_x = make_read(REG_ITER);
    read_x.addr_wait = 2;
    fork
      axi_run(write_x);
      axi_run(read_x);
    join
    expect32("read response", read_x.resp, OKAY);
    expect32("read data", read_x.rdata, 32'h6);
    expect32("write response", write_x.resp, OKAY);
    expect_read("THRESH", REG_THRESH, 32'h00_0ABC);
    check_end();

    check_begin("write and read of one register");
    previous = 0;
    line = "";
    for (int offset = -4; offset <= 4; offset++) begin
      old_value = random32() & 32'hFF_FFFF;
      new_value = old_value ^ 32'h80_0001;
      reg_write(REG_THRESH, old_value);
      align_aclk();
      write_x = make_write(REG_THRESH, new_value);
      read_x = make_read(REG_THRESH);
      write_x.addr_wait = offset < 0 ? -offset : 0;
      write_x.data_wait = write_x.addr_wait;
      read_x.addr_wait = offset > 0 ? offset : 0;
      fork
        axi_run(write_x);
        axi_run(read_x);
      join
      if (read_x.rdata === old_value) begin
        line = {line, " old"};
        if (previous == 2) report($sformatf("%s: offset %0d read the old value after a smaller offset read the new", check_name, offset));
        previous = 1;
      end else if (read_x.rdata === new_value) begin
        line = {line, " new"};
        previous = 2;
      end else begin
        line = {line, " bad"};
        report($sformatf("%s: offset %0d read %h, old %h new %h", check_name, offset, read_x.rdata, old_value, new_value));
      end
      if (offset == -4 && read_x.rdata !== old_value) report($sformatf("%s: a read 4 aclk cycles ahead saw the write", check_name));
      if (offset == 4 && read_x.rdata !== new_value) report($sformatf("%s: a read 4 aclk cycles behind missed the write", check_name));
      if (offset == 0 && read_x.rdata !== old_value) report($sformatf("%s: a read taken with the write returned the new value", check_name));
    end
    check_end({"read offsets -4 to 4:", line});

    // banks fill and stop the capture port while the sequencer is stopped
    load_case("workload");
    reg_write(REG_CTRL, 0);
    stall_cycles = 0;
    records_taken = 0;
    push_record(0);
    push_record(1);
    wait_feed_empty(2000, "two records");
    check_begin("both banks full");
    expect32("stalls while two banks were free", stall_cycles, 0);
    expect32("cap_ready after the second record", cap_ready, 0);
    wait_cycles(200);
    read_status(value);
    expect32("STATUS", value, 32'h0003_0000);
    expect32("cap_ready", cap_ready, 0);
    value = beats_taken;
    push_record(2);
    wait_cycles(500);
    expect32("beats taken with both banks full", beats_taken - value, 0);
    check_end();

    pulse_reset(1, 0);
    check_clk_reset_state("reset with both banks full");

    check_begin("run without a full bank");
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(500);
    expect_read("STATUS", REG_STATUS, 0);
    reg_write(REG_CTRL, 32'h0);
    push_record(0);
    wait_feed_empty(1000, "one record");
    wait_cycles(20);
    read_status(value);
    expect32("STATUS state", value[1:0], STATE_IDLE);
    expect32("STATUS one bank full", value[17:16] == 2'b01 || value[17:16] == 2'b10, 1);
    expect32("cap_ready with one bank free", cap_ready, 1);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(100);
    read_status(value);
    expect32("STATUS state after run", value[1:0], STATE_CORRELATE);
    expect32("STATUS bank full after run", value[17:16], 0);
    check_end();
    pulse_reset(1, 0);
    check_clk_reset_state("reset in correlation");
  endtask

  // resets swept over every cycle of a register transfer
  // O answered before the reset, S SLVERR, A taken after the release, C cut with the master
  string sweep_outcomes = "";

  task automatic sweep_once(int kind, bit write, int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] iter_value;
    logic [31:0] value;
    xfer_t       x;
    xfer_t       first_x;
    bit          clk_side;
    bit          axi_side;
    string       what;
    clk_side = kind != 1;
    axi_side = kind != 0;
    what = $sformatf("%s at cycle %0d of a %s", reset_name(kind), offset, pick(write, "write", "read"));
    old_value = (random32() & 32'hFF_FFFE) | 1;
    new_value = old_value ^ 32'h5A_5A5A;
    iter_value = random32() & 7;
    reg_write(REG_THRESH, old_value);
    reg_write(REG_ITER, iter_value);
    align_aclk();
    x = write ? make_write(REG_THRESH, new_value) : make_read(REG_THRESH);
    first_x = write ? make_read(REG_ITER) : make_write(REG_ITER, iter_value ^ 3);
    fork
      begin
        wait_cycles(offset < 0 ? -offset : 0);
        axi_run(x);
      end
      begin
        wait_cycles(offset > 0 ? offset : 0);
        pulse_reset(clk_side, axi_side);
        axi_run(first_x);
      end
    join

    // the first access after the release
    if (!first_x.done || first_x.resp !== OKAY) begin
      report($sformatf("%s: first access after the release: done %b response %0d", what, first_x.done, first_x.resp));
    end
    if (write && first_x.done && first_x.rdata !== (clk_side ? 7 : iter_value)) begin
      report($sformatf("%s: first read after the release gave ITER %h", what, first_x.rdata));
    end
    if (!write) begin
      reg_read(REG_ITER, value);
      if (value !== (iter_value ^ 3)) report($sformatf("%s: write after the release left ITER %h", what, value));
    end

    // the transfer that met the reset
    if (x.aborted) sweep_outcomes = {sweep_outcomes, " C"};
    else if (x.resp === SLVERR) sweep_outcomes = {sweep_outcomes, " S"};
    else if (x.addr_cycle > (clk_side ? clk_rise_cycle : axi_rise_cycle)) sweep_outcomes = {sweep_outcomes, " A"};
    else sweep_outcomes = {sweep_outcomes, " O"};
    if (kind == 0) begin
      judge_clk_reset(x, old_value, what);
    end else if (x.done) begin
      if (x.resp !== OKAY) report($sformatf("%s: answered %0d before the reset", what, x.resp));
      if (!write && x.rdata !== old_value) report($sformatf("%s: read %h before the reset, held %h", what, x.rdata, old_value));
    end
    reg_read(REG_THRESH, value);
    if (kind == 0) begin
      if (write && x.resp === OKAY && x.addr_cycle > clk_rise_cycle && x.data_cycle > clk_rise_cycle) begin
        if (value !== new_value) report($sformatf("%s: write after the release left THRESH %h", what, value));
      end else if (value !== 0) begin
        report($sformatf("%s: THRESH %h after the reset, expected 0", what, value));
      end
    end else if (kind == 1) begin
      if (write && x.done && value !== new_value) report($sformatf("%s: answered write left THRESH %h", what, value));
      if (write && (x.addr_cycle < 0 || x.data_cycle < 0) && value !== old_value) begin
        report($sformatf("%s: write not taken left THRESH %h", what, value));
      end
      if (value !== old_value && value !== new_value) report($sformatf("%s: THRESH %h", what, value));
      if (!write && value !== old_value) report($sformatf("%s: THRESH %h after a read", what, value));
    end else if (value !== 0) begin
      report($sformatf("%s: THRESH %h after both resets", what, value));
    end
  endtask

  task automatic test_reset_sweep();
    xfer_t       x;
    xfer_t       y;
    logic [31:0] value;
    longint      write_cycles;
    longint      read_cycles;
    feed_filler = 1;
    ready_mode = READY_HIGH;

    reg_write(REG_THRESH, 32'h11);
    align_aclk();
    x = make_write(REG_THRESH, 32'h22);
    axi_run(x);
    write_cycles = x.resp_cycle - x.issue_cycle;
    align_aclk();
    x = make_read(REG_THRESH);
    axi_run(x);
    read_cycles = x.resp_cycle - x.issue_cycle;
    $display("register write takes %0d clk cycles, read %0d", write_cycles, read_cycles);
    require(write_cycles > 0 && write_cycles < 100 && read_cycles > 0 && read_cycles < 100, "transfer lengths");

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 1; write >= 0; write--) begin
        check_begin($sformatf("%s in every cycle of a %s", reset_name(kind),
                              pick(write, "write", "read")));
        sweep_outcomes = "";
        for (int offset = -2; offset <= (write ? write_cycles : read_cycles) + 1; offset++) begin
          sweep_once(kind, write, offset);
        end
        check_end($sformatf("offsets -2 to %0d:%s", (write ? write_cycles : read_cycles) + 1, sweep_outcomes));
      end
    end

    // rst_n with one write half taken
    for (int half = 0; half < 4; half++) begin
      check_begin($sformatf("rst_n with only the %s taken, other half offered %s the reset",
                            pick(half[0], "data", "address"), pick(half[1], "after", "during")));
      reg_write(REG_THRESH, 32'h77);
      align_aclk();
      x = make_write(REG_THRESH, 32'h99);
      if (half[0]) x.addr_wait = half[1] ? 40 : 6;
      else x.data_wait = half[1] ? 40 : 6;
      value = halves_taken;
      fork
        axi_run(x);
        begin
          while (halves_taken == value) step();
          wait_cycles(1);
          pulse_reset(1, 0);
        end
      join
      expect32("response", x.resp, SLVERR);
      if ((half[0] ? x.addr_cycle : x.data_cycle) <= clk_rise_cycle) begin
        report($sformatf("%s: second half taken at edge %0d, reset ended after edge %0d", check_name,
                         half[0] ? x.addr_cycle : x.data_cycle, clk_rise_cycle));
      end
      expect_read("THRESH", REG_THRESH, 0);
      check_end();
    end

    // axi_rst_n with one write half taken, then a full write elsewhere
    for (int half = 0; half < 2; half++) begin
      check_begin($sformatf("axi_rst_n with only the %s taken", pick(half, "data", "address")));
      reg_write(REG_THRESH, 32'h77);
      reg_write(REG_AVERAGE, 32'h1);
      align_aclk();
      x = make_write(REG_THRESH, 32'h99);
      if (half) x.addr_wait = 40;
      else x.data_wait = 40;
      value = halves_taken;
      fork
        axi_run(x);
        begin
          while (halves_taken == value) step();
          wait_cycles(1);
          pulse_reset(0, 1);
          reg_write(REG_AVERAGE, 32'h4);
        end
      join
      expect32("cut write", x.aborted, 1);
      expect_read("AVERAGE", REG_AVERAGE, 32'h4);
      expect_read("THRESH", REG_THRESH, 32'h77);
      check_end();
    end

    // valids held across axi_rst_n asserted at random phases
    check_begin("AXI readies low at random axi_rst_n phases");
    for (int i = 0; i < 12; i++) begin
      value = random32() & 7;
      reg_write(REG_THRESH, 32'h314 + i);
      align_aclk();
      x = make_write(REG_ITER, value);
      y = make_read(REG_THRESH);
      x.hold_in_reset = 1;
      y.hold_in_reset = 1;
      fork
        axi_run(x);
        axi_run(y);
        pulse_reset(0, 1, 1);
      join
      if (!x.done || x.resp !== OKAY || x.addr_cycle <= axi_rise_cycle || x.data_cycle <= axi_rise_cycle) begin
        report($sformatf("%s: held write done %b response %0d taken at %0d/%0d, release after %0d", check_name,
                         x.done, x.resp, x.addr_cycle, x.data_cycle, axi_rise_cycle));
      end
      if (!y.done || y.resp !== OKAY || y.addr_cycle <= axi_rise_cycle || y.rdata !== 32'h314 + i) begin
        report($sformatf("%s: held read done %b response %0d data %h taken at %0d, release after %0d", check_name,
                         y.done, y.resp, y.rdata, y.addr_cycle, axi_rise_cycle));
      end
      expect_read("ITER", REG_ITER, value);
    end
    check_end("12 pulses");

    // transfers around rst_n asserted at random phases
    check_begin("AXI transfers around rst_n at random phases");
    for (int i = 0; i < 16; i++) begin
      reg_write(REG_THRESH, 32'h500 + i);
      align_aclk();
      x = make_write(REG_AVERAGE, 32'h2);
      y = make_read(REG_THRESH);
      x.addr_wait = random_below(4);
      x.data_wait = random_below(4);
      y.addr_wait = random_below(6);
      fork
        axi_run(x);
        axi_run(y);
        begin
          wait_cycles(random_below(6));
          pulse_reset(1, 0);
        end
      join
      judge_clk_reset(x, 0, $sformatf("%s: write %0d", check_name, i));
      judge_clk_reset(y, 32'h500 + i, $sformatf("%s: read %0d", check_name, i));
      reg_read(REG_AVERAGE, value);
      if (x.resp === OKAY && x.addr_cycle > clk_rise_cycle && x.data_cycle > clk_rise_cycle) expect32("AVERAGE", value, 2);
      else expect32("AVERAGE", value, 0);
    end
    check_end("16 pulses");

    // both together, then an access in the first cycle
    check_begin("both resets together");
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_CTRL, 32'h2);
      pulse_reset(1, 1);
      reg_read(REG_CTRL, value);
      expect32("CTRL read first after both resets", value, 0);
    end
    check_end();
    check_clk_reset_state("both resets");
  endtask

  // resets in mid-traffic and during a pending window read
  task automatic pending_window_reset(bit clk_side, int index, logic [31:0] thresh_value, string name);
    xfer_t       x;
    xfer_t       first_x;
    longint      taken;
    longint      count;
    count = results_received;
    while (results_received == count || last_result[31]) begin
      count = results_received;
      while (results_received == count) step();
    end
    wait_cycles(40);
    reg_write(REG_WIN_ADDR, index);
    x = make_read(REG_WIN_DATA);
    first_x = make_read(REG_THRESH);
    taken = halves_taken;
    fork
      axi_run(x);
      begin
        while (halves_taken == taken) step();
        wait_cycles(6);
        check_begin({name, ": window read pending"});
        if (read_outstanding !== 1 || s_axi_rvalid !== 0) report($sformatf("%s: the window read was answered at once", check_name));
        check_end();
        pulse_reset(clk_side, !clk_side);
        axi_run(first_x);
      end
    join
    check_begin({name, ": pending window read cut by reset"});
    if (clk_side) begin
      expect32("window read answered", x.done, 1);
      expect32("window read response", x.resp, SLVERR);
      expect32("first read response", first_x.resp, OKAY);
      expect32("first read THRESH", first_x.rdata, 0);
    end else begin
      expect32("window read cut", x.aborted, 1);
      expect32("first read response", first_x.resp, OKAY);
      expect32("first read THRESH", first_x.rdata, thresh_value);
      wait_cycles(400);
      expect_read("WIN_ADDR after the dropped read", REG_WIN_ADDR, index);
    end
    check_end();
  endtask

  task automatic test_reset_traffic();
    xfer_t       x;
    logic [31:0] value;
    load_case("workload");
    require(case_blocks >= 3, "workload needs 3 blocks");

    // a random start: a block with results piled up, framing junk, the next block in correlation
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    feed_gap_percent = 10;
    configure(0);
    reg_write(REG_CTRL, 32'h1);
    push_block(0);
    expect_block(0);
    for (int i = 0; i < 20; i++) push_junk(20 + random_below(180), 1);
    wait_block_running(0, 20000, "random start");
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_THRESH, block_threshold(1));
      reg_write(REG_WIN_ADDR, random32());
      reg_read(REG_WIN_DATA, value);
      reg_write(REG_AVERAGE, 0);
      reg_write(REG_ITER, random32());
    end
    push_block(1);
    wait_result_count(3, 2 * BLOCK_CYCLES, "random start");
    ready_mode = READY_LOW;
    wait_blocks(1, 2 * BLOCK_CYCLES, "random start");
    wait_cycles(500 + random_below(3000));
    check_begin("random start before rst_n");
    read_status(value);
    expect32("STATUS state", value[1:0], STATE_CORRELATE);
    if (value[23:20] == 0) report($sformatf("%s: result FIFO empty", check_name));
    check_end($sformatf("STATUS %h", value));
    x = make_write(REG_THRESH, 32'h123);
    x.data_wait = random_below(3);
    fork
      axi_run(x);
      begin
        wait_cycles(random_below(4));
        pulse_reset(1, 0);
      end
    join
    check_begin("transfer at rst_n from a random start");
    judge_clk_reset(x, 0, check_name);
    check_end();
    check_clk_reset_state("rst_n from a random start");

    // a clean block, axi_rst_n alone in its correlation and in its solve
    feed_gap_percent = 0;
    ready_mode = READY_HIGH;
    configure(1);
    reg_write(REG_CTRL, 32'h1);
    push_block(1);
    expect_block(1);
    wait_block_running(0, 5000, block_name(1));
    wait_cycles(random_below(2000));
    push_block(2);
    expect_block(2);
    x = make_write(REG_THRESH, block_threshold(2));
    fork
      axi_run(x);
      begin
        wait_cycles(random_below(6));
        pulse_reset(0, 1);
        check_begin("axi_rst_n alone in correlation");
        expect_read("CTRL read first", REG_CTRL, 32'h1);
        expect_read("AVERAGE", REG_AVERAGE, block_k(1));
        expect_read("ITER", REG_ITER, block_iterations(1) - 1);
        reg_read(REG_THRESH, value);
        if (value !== block_threshold(1) && value !== block_threshold(2)) report($sformatf("%s: THRESH %h", check_name, value));
        if (x.done && value !== block_threshold(2)) report($sformatf("%s: answered write left THRESH %h", check_name, value));
        check_end();
      end
    join
    wait_feed_empty(2000, "capture across axi_rst_n");
    configure(2);
    pending_window_reset(0, 100, block_threshold(2), "axi_rst_n in a solve");
    wait_results(2 * BLOCK_CYCLES, "blocks across axi_rst_n");
    wait_blocks(2, 2000, "blocks across axi_rst_n");
  endtask

  task automatic test_reset_solve();
    xfer_t       x;
    xfer_t       y;
    logic [31:0] value;
    load_case("workload");
    require(case_blocks >= 3, "workload needs 3 blocks");
    ready_mode = READY_HIGH;

    // rst_n in a solve with a window read waiting for the lag SRAMs
    configure(0);
    reg_write(REG_CTRL, 32'h1);
    push_block(0);
    expect_block(0);
    pending_window_reset(1, 200, 0, "rst_n in a solve");
    check_clk_reset_state("rst_n in a solve");

    // both together in correlation, with capture and register traffic running
    configure(1);
    reg_write(REG_CTRL, 32'h1);
    push_block(1);
    expect_block(1);
    wait_block_running(0, 5000, block_name(1));
    wait_cycles(random_below(3000));
    push_block(2);
    wait_cycles(random_below(200));
    x = make_write(REG_THRESH, 32'h456);
    y = make_read(REG_CTRL);
    fork
      axi_run(x);
      axi_run(y);
      begin
        wait_cycles(random_below(6));
        pulse_reset(1, 1);
        reg_read(REG_ITER, value);
        check_begin("both resets in correlation");
        expect32("ITER read first", value, 7);
        check_end();
      end
    join
    check_begin("transfers at both resets");
    if (!x.done && !x.aborted) report($sformatf("%s: write neither answered nor cut", check_name));
    if (x.done && x.resp !== OKAY) report($sformatf("%s: write answered %0d before the reset", check_name, x.resp));
    if (!y.done && !y.aborted) report($sformatf("%s: read neither answered nor cut", check_name));
    if (y.done && (y.resp !== OKAY || y.rdata !== 1)) report($sformatf("%s: read answered %0d with %h", check_name, y.resp, y.rdata));
    check_end(pick(x.aborted && y.aborted, "both cut", "one answered before the reset"));
    check_clk_reset_state("both resets in correlation");

    configure(2);
    reg_write(REG_CTRL, 32'h1);
    push_block(2);
    expect_block(2);
    wait_results(2 * BLOCK_CYCLES, "block after both resets");
  endtask

  // lag reads against WIN_ADDR writes and axi_rst_n
  //
  // A lag read taken in a solve waits for the running sweep to end. The bench
  // measures once a block how many cycles after a result the next answer is
  // taken, and places a write or a reset on chosen clk edges around the
  // answers that follow. A write acts only at an edge between aclk edges, so
  // blocks are fed once with their results on aclk edges and once between.
  //
  // Only the first six results of an eight-iteration block have a sweep after
  // them, so a block takes the measuring read and five aimed ones. A read that
  // finds no sweep fails its check as unable to run.
  function automatic bit is_aclk_edge(longint number);
    return (number - aclk_edge) % 2 == 0;
  endfunction

  function automatic string edge_class(bit on_aclk);
    return on_aclk ? "results on aclk edges" : "results between aclk edges";
  endfunction

  // no subtraction of block b reaches the lag or the one after it
  function automatic bit steady_lag(int b, int lag);
    int delay;
    if (lag < 0 || lag > 2046) return 0;
    for (int i = 0; i < block_results(b); i++) begin
      delay = int'(case_res[b*8+i][27:16]);
      if (lag > delay - 18 && lag < delay + 17) return 0;
    end
    return case_c[b*2048+lag] == case_resid[b*2048+lag] && case_c[b*2048+lag+1] == case_resid[b*2048+lag+1];
  endfunction

  function automatic logic [31:0] lag_value(int b, int lag);
    return case_resid[b*2048+lag];
  endfunction

  // two steady lags, with the four values of each lag and the next all different
  function automatic bit pick_lags(int b, output int first, output int second);
    logic [31:0] values [4];
    bit          distinct;
    for (int tries = 0; tries < 10000; tries++) begin
      first = random_below(2047);
      second = random_below(2047);
      if (steady_lag(b, first) && steady_lag(b, second)) begin
        values[0] = lag_value(b, first);
        values[1] = lag_value(b, first + 1);
        values[2] = lag_value(b, second);
        values[3] = lag_value(b, second + 1);
        distinct = 1;
        for (int i = 0; i < 4; i++) begin
          for (int j = i + 1; j < 4; j++) if (values[i] == values[j]) distinct = 0;
        end
        if (distinct) return 1;
      end
    end
    first = 0;
    second = 1;
    return 0;
  endfunction

  longint anchors_used = 0;

  // with the sequencer idle the block starts at a fixed distance from the feed
  task automatic feed_idle_block(int b, bit shifted);
    wait_state(STATE_IDLE, 4000, block_name(b));
    configure(b);
    reg_write(REG_CTRL, 32'h1);
    anchors_used = results_received;
    align_aclk();
    if (shifted) step();
    push_block(b);
    expect_block(b);
  endtask

  // The next result of the block other than its last. One found more than 60
  // cycles late is passed over, because the edges aimed from it may have gone by.
  task automatic next_anchor(longint limit_cycles, output longint anchor);
    longint limit;
    limit = cycle + limit_cycles;
    anchor = -1;
    while (cycle < limit) begin
      if (results_received > anchors_used) begin
        anchors_used = results_received;
        if (last_result[31]) return;
        if (cycle <= result_cycles[result_cycles.size() - 1] + 60) begin
          anchor = result_cycles[result_cycles.size() - 1];
          return;
        end
      end
      step();
    end
  endtask

  task automatic solve_read_pair(int b, longint anchor, string name, output longint answer_offset);
    xfer_t       read_x;
    xfer_t       next_x;
    logic [31:0] index;
    int          first;
    int          second;
    check_begin(name);
    require(pick_lags(b, first, second), $sformatf("%s has no steady lags", block_name(b)));
    reg_write(REG_WIN_ADDR, first);
    read_x = make_read(REG_WIN_DATA);
    next_x = make_read(REG_WIN_DATA);
    while (cycle < anchor + 8) step();
    axi_run(read_x);
    axi_run(next_x);
    reg_read(REG_WIN_ADDR, index);
    answer_offset = read_x.resp_cycle - anchor;
    expect32("first read response", read_x.resp, OKAY);
    expect32($sformatf("lag %0d", first), read_x.rdata, lag_value(b, first));
    expect32("next read response", next_x.resp, OKAY);
    expect32($sformatf("lag %0d", first + 1), next_x.rdata, lag_value(b, first + 1));
    expect32("WIN_ADDR once both are answered", index, first + 2);
    require(read_x.done && read_x.resp_cycle - read_x.addr_cycle > 100, "the first lag read did not wait for a sweep");
    check_end($sformatf("answered at edge %0d, %0d cycles after the result, after waiting %0d cycles", read_x.resp_cycle,
                        answer_offset, read_x.resp_cycle - read_x.addr_cycle));
  endtask

  // A WIN_ADDR write against a lag read, then the next lag read and the index.
  // In a solve, aim is the number of cycles by which the write acts ahead of
  // the answer. While idle (anchor < 0) it is the number of aclk edges between
  // the read and the write.
  task automatic race_trial(int b, longint anchor, longint answer_offset, int aim, string name, output int ahead);
    xfer_t       read_x;
    xfer_t       next_x;
    xfer_t       write_x;
    logic [31:0] index;
    int          first;
    int          second;
    longint      write_edge;
    longint      served;
    check_begin(name);
    require(pick_lags(b, first, second), $sformatf("%s has no steady lags", block_name(b)));
    reg_write(REG_WIN_ADDR, first);
    read_x = make_read(REG_WIN_DATA);
    next_x = make_read(REG_WIN_DATA);
    write_x = make_write(REG_WIN_ADDR, second);
    if (anchor < 0) begin
      align_aclk();
      write_x.addr_wait = aim;
      write_x.data_wait = aim;
    end else begin
      while (cycle < anchor + 8) step();
    end
    served = read_served;
    fork
      begin
        axi_run(read_x);
        axi_run(next_x);
      end
      begin
        // Taken at the aclk edge just before the edge at which it acts. A read
        // answered before then found no sweep, and the write is left out.
        if (anchor >= 0) while (cycle < anchor + answer_offset - aim - 2 && read_served == served) step();
        if (anchor < 0 || read_served == served) axi_run(write_x);
      end
    join
    reg_read(REG_WIN_ADDR, index);

    write_edge = (write_x.addr_cycle > write_x.data_cycle ? write_x.addr_cycle : write_x.data_cycle) + 1;
    ahead = int'(read_x.resp_cycle - write_edge);
    if (!write_x.done || write_edge <= read_x.addr_cycle || write_edge > next_x.addr_cycle) begin
      report($sformatf("check cannot run: %s: write %s, reads taken at edges %0d and %0d", check_name,
                       write_x.done ? $sformatf("taken at edge %0d", write_edge - 1) : "left out", read_x.addr_cycle,
                       next_x.addr_cycle));
      ahead = 1000;
    end else begin
      expect32("first read response", read_x.resp, OKAY);
      expect32($sformatf("first read, lag %0d", first), read_x.rdata, lag_value(b, first));
      expect32("write response", write_x.resp, OKAY);
      expect32("next read response", next_x.resp, OKAY);
      expect32($sformatf("next read, lag %0d", second), next_x.rdata, lag_value(b, second));
      expect32("WIN_ADDR once the next lag read is answered", index, second + 1);
    end
    check_end($sformatf("write acts at edge %0d, the answer is taken at edge %0d after a wait of %0d", write_edge,
                        read_x.resp_cycle, read_x.resp_cycle - read_x.addr_cycle));
  endtask

  task automatic test_window_race();
    int     aims [5] = '{9, 7, 5, 3, 1};
    bit     seen [2][64];
    bit     class_seen [2];
    bit     on_aclk;
    longint anchor;
    longint answer_offset;
    int     ahead;
    string  missing;
    load_case("workload");
    require(case_blocks >= 2, "workload needs two blocks");
    ready_mode = READY_HIGH;
    for (int c = 0; c < 2; c++) begin
      class_seen[c] = 0;
      for (int i = 0; i < 64; i++) seen[c][i] = 0;
    end

    for (int b = 0; b < 2; b++) begin
      feed_idle_block(b, b);
      next_anchor(2 * BLOCK_CYCLES, anchor);
      require(anchor >= 0, $sformatf("%s: no result", block_name(b)));
      if (anchor >= 0) begin
        on_aclk = is_aclk_edge(anchor);
        class_seen[on_aclk] = 1;
        // measuring read pair
        solve_read_pair(b, anchor, $sformatf("%s, %s: two lag reads in a solve", block_name(b), edge_class(on_aclk)),
                        answer_offset);
        foreach (aims[i]) begin
          next_anchor(400, anchor);
          require(anchor >= 0, $sformatf("%s: no sweep left for a write %0d cycles ahead", block_name(b), aims[i]));
          if (anchor < 0) break;
          race_trial(b, anchor, answer_offset, aims[i],
                     $sformatf("%s, %s: WIN_ADDR write aimed %0d cycles ahead of a waiting lag read's answer",
                               block_name(b), edge_class(on_aclk), aims[i]), ahead);
          if (ahead > -32 && ahead < 32) seen[on_aclk][ahead + 32] = 1;
        end
      end
      wait_block_results(b, 4000);
      wait_state(STATE_IDLE, 2000, {block_name(b), " end"});

      // idle reads, whose words return after the SRAM latency alone
      if (b == 0) begin
        for (int k = 0; k < 4; k++) begin
          race_trial(b, -1, 0, k, $sformatf("while idle: WIN_ADDR write taken %0d aclk edges after a lag read", k), ahead);
        end
      end
    end

    // sweep coverage
    check_begin("window race sweep");
    missing = "";
    for (int c = 0; c < 2; c++) begin
      if (!class_seen[c]) missing = {missing, " ", edge_class(c)};
      for (int a = 1; a <= 9 && class_seen[c]; a += 2) begin
        if (!seen[c][a + 32]) missing = $sformatf("%s %0d ahead with %s,", missing, a, edge_class(c));
      end
    end
    require(missing == "", $sformatf("sweep did not reach%s", missing));
    check_end("writes 1 to 9 cycles ahead of the answer with either clk phase of the result edges");
  endtask

  // A lag read with axi_rst_n falling around its answer. In a solve, aim is
  // the number of edges by which the reset falls ahead of the expected answer,
  // and below zero the reset falls just after the answer. While idle
  // (anchor < 0) it is the number of edges after the read is taken.
  task automatic reset_trial(int b, longint anchor, longint answer_offset, int aim, string name,
                             output longint answer_edge, output longint second_edge);
    xfer_t       read_x;
    logic [31:0] index;
    logic [31:0] value;
    logic [31:0] want_index;
    int          first;
    int          second;
    longint      read_edge;
    longint      fall_edge;
    longint      third_edge;
    longint      served;
    check_begin(name);
    require(pick_lags(b, first, second), $sformatf("%s has no steady lags", block_name(b)));
    reg_write(REG_WIN_ADDR, first);
    read_x = make_read(REG_WIN_DATA);
    read_x.hold_in_reset = 1;
    read_x.drop_at_release = 1;
    if (anchor < 0) align_aclk();
    else while (cycle < anchor + 8) step();
    read_edge = cycle + 1;
    served = read_served;
    fork
      axi_run(read_x);
      begin
        if (anchor < 0) while (cycle < read_edge + aim - 1) step();
        else if (aim < 0) while (read_served == served) step();
        else while (cycle < anchor + answer_offset - aim - 1) step();
        fall_edge = cycle + 1;
        pulse_reset(0, 1, 1);
      end
    join
    reg_read(REG_WIN_ADDR, index);

    second_edge = fall_edge + (is_aclk_edge(fall_edge) ? 2 : 3);
    third_edge = second_edge + 2;
    answer_edge = read_x.done ? read_x.resp_cycle : -1;
    if (anchor < 0) begin
      require(read_x.addr_cycle == read_edge, $sformatf("read taken at edge %0d, not %0d", read_x.addr_cycle, read_edge));
    end else begin
      require(read_x.addr_cycle >= 0 && read_x.addr_cycle < fall_edge, "the read was not taken before the reset");
      require(!read_x.done || read_x.resp_cycle - read_x.addr_cycle > 100, "the read was answered without a wait");
    end
    if (read_x.done) begin
      expect32("read response", read_x.resp, OKAY);
      expect32($sformatf("answered read, lag %0d", first), read_x.rdata, lag_value(b, first));
      if (read_x.resp_cycle > third_edge) begin
        report($sformatf("%s: answered at edge %0d, after the third aclk edge %0d in reset", check_name, read_x.resp_cycle,
                         third_edge));
      end
      want_index = first + 1;
      expect32("WIN_ADDR once the read was answered", index, want_index);
    end else if (read_x.aborted) begin
      want_index = first;
      expect32("WIN_ADDR once the read was dropped", index, want_index);
    end else begin
      want_index = first;
      report($sformatf("%s: the lag read was neither answered nor dropped", check_name));
    end

    // idle: the next read shows the word at the index
    if (anchor < 0) begin
      reg_read(REG_WIN_DATA, value);
      expect32($sformatf("next read, lag %0d", want_index), value, lag_value(b, want_index));
      expect_read("WIN_ADDR once the next read is answered", REG_WIN_ADDR, want_index + 1);
    end
    check_end($sformatf("read taken at edge %0d, axi_rst_n low from edge %0d, second aclk edge in reset %0d, %s",
                        read_x.addr_cycle, fall_edge, second_edge,
                        read_x.done ? $sformatf("answered at edge %0d", read_x.resp_cycle) : "dropped"));
  endtask

  task automatic test_reset_window();
    int     aims [5] = '{8, 7, 6, 5, 4};
    bit     seen [2][64];
    bit     class_seen [2];
    bit     on_aclk;
    longint anchor;
    longint answer_offset;
    longint answer_edge;
    longint second_edge;
    string  missing;
    load_case("workload");
    require(case_blocks >= 2, "workload needs two blocks");
    ready_mode = READY_HIGH;
    for (int c = 0; c < 2; c++) begin
      class_seen[c] = 0;
      for (int i = 0; i < 64; i++) seen[c][i] = 0;
    end

    for (int b = 0; b < 2; b++) begin
      feed_idle_block(b, b);
      next_anchor(2 * BLOCK_CYCLES, anchor);
      require(anchor >= 0, $sformatf("%s: no result", block_name(b)));
      if (anchor >= 0) begin
        on_aclk = is_aclk_edge(anchor);
        class_seen[on_aclk] = 1;
        reset_trial(b, anchor, 0, -1, $sformatf("%s, %s: axi_rst_n just after a waiting lag read's answer", block_name(b),
                                                 edge_class(on_aclk)), answer_edge, second_edge);
        answer_offset = answer_edge - anchor;
        require(answer_edge >= 0, "the measuring read was not answered");
        foreach (aims[i]) begin
          next_anchor(400, anchor);
          require(anchor >= 0, $sformatf("%s: no sweep left for a reset %0d edges ahead", block_name(b), aims[i]));
          if (anchor < 0) break;
          reset_trial(b, anchor, answer_offset, aims[i],
                      $sformatf("%s, %s: axi_rst_n falling %0d edges ahead of a waiting lag read's answer",
                                block_name(b), edge_class(on_aclk), aims[i]), answer_edge, second_edge);
          if (anchor + answer_offset - second_edge >= 0 && anchor + answer_offset - second_edge < 64) begin
            seen[on_aclk][anchor + answer_offset - second_edge] = 1;
          end
        end
      end
      wait_block_results(b, 4000);
      wait_state(STATE_IDLE, 2000, {block_name(b), " end"});

      if (b == 0) begin
        for (int k = 1; k <= 6; k++) begin
          reset_trial(b, -1, 0, k, $sformatf("while idle: axi_rst_n falling %0d edges after a lag read is taken", k),
                      answer_edge, second_edge);
        end
      end
    end

    // sweep coverage
    check_begin("reset window sweep");
    missing = "";
    for (int c = 0; c < 2; c++) begin
      if (!class_seen[c]) missing = {missing, " ", edge_class(c)};
      for (int a = 2; a <= 6 && class_seen[c]; a += 2) begin
        if (!seen[c][a]) missing = $sformatf("%s second aclk edge %0d ahead with %s,", missing, a, edge_class(c));
      end
    end
    require(missing == "", $sformatf("sweep did not reach%s", missing));
    check_end("second aclk edge in reset 2 to 6 cycles ahead of the expected answer with either clk phase of the result edges");
  endtask

  // idle: configured and running, with no record offered for the window
  longint idle_window = 20000;
  bit     idle_traffic = 0;

  task automatic test_idle();
    bit left_idle;
    load_case("workload");
    ready_mode = READY_HIGH;
    configure(0);
    reg_write(REG_CTRL, 32'h1);
    check_begin("idle configuration");
    expect_read("AVERAGE", REG_AVERAGE, block_k(0));
    expect_read("ITER", REG_ITER, block_iterations(0) - 1);
    expect_read("THRESH", REG_THRESH, block_threshold(0));
    expect_read("CTRL", REG_CTRL, 32'h1);
    expect_read("STATUS", REG_STATUS, 0);
    expect_read("BLOCKS", REG_BLOCKS, 0);
    check_end();

    // The root enables settle before the window opens. The run ends at the
    // window's close with no access after it, because idle_power.sh takes
    // the window as the difference of two runs of different lengths.
    wait_cycles(64);
    if (idle_traffic) begin
      push_block(0);
      push_block(1);
    end
    $display("idle window opens after edge %0d at %0t ps", cycle, $time);
    check_begin("no record in flight and no result through the window");
    left_idle = 0;
    repeat (idle_window) begin
      step();
      if (!idle_traffic && !left_idle && (cap_ready !== 1 || res_valid !== 0)) begin
        report($sformatf("%s: cap_ready %b res_valid %b", check_name, cap_ready, res_valid));
        left_idle = 1;
      end
    end
    if (!idle_traffic) expect32("beats taken", beats_taken, 0);
    check_end($sformatf("%0d cycles", idle_window));
    $display("idle window of %0d cycles closes after edge %0d at %0t ps, %0d beats taken", idle_window, cycle, $time,
             beats_taken);
  endtask

  // STATUS around the end of a record's correlation
  //
  // With the sequencer idle, a record whose last beat is taken at edge B
  // starts at B+2, and alignment reads its bank for PASSES passes of 512
  // cycles, so the reads end near E = B+2+PASSES*512. One STATUS read takes
  // three aclk cycles, so a record shows every third aclk edge of the window
  // around E, and six records, three at each aclk phase, show every clk edge.
  // Records alone and records with the next one waiting get six each.
  localparam int STATUS_WINDOW  = 24;
  localparam int STATUS_OFFSETS = 3;

  bit status_covered [2][2*STATUS_WINDOW+1];

  function automatic string from_finish(longint number, longint finish);
    return $sformatf("E%s%0d", pick(number < finish, "-", "+"), number < finish ? finish - number : number - finish);
  endfunction

  function automatic string bank_names(logic [1:0] banks);
    if (banks == 2'b01) return "bank A";
    if (banks == 2'b10) return "bank B";
    return "banks A and B";
  endfunction

  // one record alone, or the first of a block of two with the second waiting
  task automatic status_record(bit waiting, bit shifted, int offset);
    xfer_t       read_x;
    longint      edges [$];
    logic [31:0] values [$];
    logic [31:0] value;
    longint      taken_before;
    longint      last_beat;
    longint      finish;
    longint      target;
    longint      cleared;
    longint      solved;
    logic [1:0]  waiting_bank;
    logic [1:0]  banks;
    int          state;
    int          records_done;
    int          previous_records;
    string       name;
    string       at;

    if (waiting) name = "STATUS with the next record waiting";
    else name = "STATUS with one record";
    if (shifted) name = {name, ", feed one cycle off aclk"};
    else name = {name, ", feed on aclk"};
    name = $sformatf("%s, first read at aclk edge %0d of the window", name, offset);

    // from a clean reset
    pulse_reset(1, 0);
    reg_write(REG_AVERAGE, waiting);
    reg_write(REG_ITER, 0);
    reg_write(REG_THRESH, 0);
    reg_write(REG_CTRL, 32'h1);

    // feed at a chosen aclk phase
    taken_before = records_taken;
    align_aclk();
    if (shifted) step();
    push_record(0);
    if (waiting) push_record(1);
    target = cycle + 2000;
    while (records_taken == taken_before && cycle < target) step();
    last_beat = last_beat_edge;
    finish = last_beat + 2 + PASSES * 512;

    check_begin(name);
    require(records_taken > taken_before, "the record was not taken");

    // both records in, the first under correlation
    while (cycle < last_beat + 300) step();
    read_status(value);
    expect32("STATUS state in correlation", value[1:0], STATE_CORRELATE);
    waiting_bank = value[17:16];
    if (waiting) begin
      require(waiting_bank == 2'b01 || waiting_bank == 2'b10, $sformatf("no single bank full before the window, STATUS %h", value));
    end
    else expect32("STATUS banks full in correlation", waiting_bank, 0);

    // back-to-back reads from an aclk edge near the start of the window
    target = finish - STATUS_WINDOW + 2 * offset;
    if (!is_aclk_edge(target)) target++;
    while (cycle < target - 1) step();
    while (cycle < finish + STATUS_WINDOW) begin
      read_x = make_read(REG_STATUS);
      axi_run(read_x);
      if (!read_x.done || read_x.resp !== OKAY) report($sformatf("%s: STATUS read done %b response %0d", check_name, read_x.done, read_x.resp));
      edges.push_back(read_x.addr_cycle);
      values.push_back(read_x.rdata);
    end
    require(edges[0] == target, $sformatf("the first read was taken at edge %0d, not %0d", edges[0], target));

    cleared = -1;
    solved = -1;
    previous_records = 0;
    foreach (edges[i]) begin
      if (edges[i] >= finish - STATUS_WINDOW && edges[i] <= finish + STATUS_WINDOW) begin
        status_covered[waiting][edges[i] - finish + STATUS_WINDOW] = 1;
      end
      at = $sformatf("read taken at edge %0d (%s) gave %h", edges[i], from_finish(edges[i], finish), values[i]);
      banks = values[i][17:16];
      state = int'(values[i][1:0]);
      records_done = int'(values[i][12:4]);

      // a bank under correlation never reads full, a waiting one until it is taken
      if ((banks & ~waiting_bank) != 0) begin
        report($sformatf("%s: %s, %s reads full after its correlation began", check_name, at, bank_names(banks & ~waiting_bank)));
      end
      if (waiting_bank != 0) begin
        if ((banks & waiting_bank) == 0 && cleared < 0) cleared = edges[i];
        if ((banks & waiting_bank) != 0 && cleared >= 0) begin
          report($sformatf("%s: %s, the waiting %s reads full again", check_name, at, bank_names(waiting_bank)));
        end
      end

      // correlate until the last accumulate, then the solve of a one-record block
      if (state == STATE_SOLVE && !waiting && edges[i] > finish) begin
        if (solved < 0) solved = edges[i];
      end else if (state != STATE_CORRELATE || solved >= 0) begin
        report($sformatf("%s: %s, state %0d", check_name, at, state));
      end

      if (records_done < previous_records || records_done > 1 || (records_done != 0 && edges[i] <= finish)) begin
        report($sformatf("%s: %s, records done %0d", check_name, at, records_done));
      end
      previous_records = records_done;
      if (values[i][23:20] != 0) report($sformatf("%s: %s, result FIFO entries %0d", check_name, at, values[i][23:20]));
    end
    if (cleared >= 0 && cleared <= finish) begin
      report($sformatf("%s: the waiting bank read free at edge %0d (%s), while the record before it was still read",
                       check_name, cleared, from_finish(cleared, finish)));
    end
    check_end($sformatf("%0d reads from %s to %s%s%s", edges.size(), from_finish(edges[0], finish),
                        from_finish(edges[edges.size() - 1], finish),
                        cleared >= 0 ? {", waiting bank free from ", from_finish(cleared, finish)} : "",
                        solved >= 0 ? {", solve from ", from_finish(solved, finish)} : ""));
  endtask

  task automatic test_status_banks();
    int count;
    load_case("workload");
    ready_mode = READY_HIGH;
    feed_gap_percent = 0;
    feed_filler = 0;
    foreach (status_covered[i, j]) status_covered[i][j] = 0;

    for (int waiting = 0; waiting < 2; waiting++) begin
      for (int shifted = 0; shifted < 2; shifted++) begin
        for (int offset = 0; offset < STATUS_OFFSETS; offset++) status_record(waiting, shifted, offset);
      end
    end

    // The last block is cut before its solve, whose result no case gives.
    pulse_reset(1, 0);

    check_begin("STATUS read at every clk edge of the window");
    count = 0;
    foreach (status_covered[i, j]) if (!status_covered[i][j]) count++;
    require(count == 0, $sformatf("%0d edges from E-%0d to E+%0d not read, both kinds of record", count, STATUS_WINDOW,
                                  STATUS_WINDOW));
    check_end($sformatf("E-%0d to E+%0d", STATUS_WINDOW, STATUS_WINDOW));
  endtask

  // writes against the clk domain's entry into reset
  //
  // Edge n counts from edge 1, the first edge at which rst_n is low, and the
  // slave sees the reset at R, the first aclk edge at or after edge 3. A half
  // is taken on an aclk edge only, so R is edge 3 for a later half offered at
  // an odd edge and edge 4 for one at an even edge.
  localparam int WRITE_SPAN    = 4;
  localparam int WRITE_LEAD    = 3;
  localparam int ANSWER_CYCLES = 8;

  function automatic string order_name(int order);
    if (order == 0) return "address and data together";
    if (order == 1) return "address first";
    return "data first";
  endfunction

  task automatic reset_write_trial(int offset, int order, bit second, inout string outcomes);
    xfer_t       x;
    logic [31:0] value;
    logic [31:0] thresh_value;
    logic [1:0]  want;
    longint      planned;
    longint      early;
    longint      fall;
    longint      seen;
    longint      first;
    longint      later;
    string       what;

    // The slave passes a write to clk as a toggle that both resets clear, so
    // the first write after them raises the toggle and the second lowers it.
    pulse_reset(1, 1);
    expect_read("THRESH read first after the resets", REG_THRESH, 0);
    if (second) reg_write(REG_ITER, random32() % 7);
    thresh_value = (random32() & 32'hFF_FFFE) | 1;

    // later half offered for edge planned, an earlier half two aclk edges ahead
    align_aclk();
    planned = cycle + 1 + 2 * WRITE_LEAD;
    early = order == 0 ? planned : planned - 4;
    x = make_write(REG_THRESH, thresh_value);
    x.addr_wait = order == 1 ? WRITE_LEAD - 2 : WRITE_LEAD;
    x.data_wait = order == 2 ? WRITE_LEAD - 2 : WRITE_LEAD;
    fork
      axi_run(x);
      begin
        wait_cycles(planned - offset - 3 - cycle);
        pulse_reset(1, 0);
      end
    join

    fall = clk_fall_cycle;
    seen = is_aclk_edge(fall + 3) ? fall + 3 : fall + 4;
    what = $sformatf("%s: later half offered at edge %0d (R is edge %0d)", check_name, planned - fall, seen - fall);
    if (!x.done) begin
      report($sformatf("%s: no answer", what));
      outcomes = {outcomes, " -"};
      return;
    end
    first = x.addr_cycle < x.data_cycle ? x.addr_cycle : x.data_cycle;
    later = x.addr_cycle > x.data_cycle ? x.addr_cycle : x.data_cycle;

    // placement
    if (planned <= seen && later != planned) report($sformatf("%s: later half taken at edge %0d", what, later - fall));
    if (early <= seen && first != early) report($sformatf("%s: first half taken at edge %0d", what, first - fall));
    if ((first > seen && first <= clk_rise_cycle) || (later > seen && later <= clk_rise_cycle)) begin
      report($sformatf("%s: a half taken at edge %0d or %0d, before the release after edge %0d", what, first - fall,
                       later - fall, clk_rise_cycle - fall));
    end

    // answer
    if (later <= fall) want = OKAY;
    else if (later <= seen) want = SLVERR;
    else if (first <= clk_rise_cycle) want = SLVERR;
    else want = OKAY;
    if (x.resp !== want) report($sformatf("%s: response %0d, expected %0d", what, x.resp, want));
    if (x.resp_cycle - later > ANSWER_CYCLES) begin
      report($sformatf("%s: answered at edge %0d, %0d cycles after the later half", what, x.resp_cycle - fall,
                       x.resp_cycle - later));
    end

    // bready is high throughout, so the answer is taken at the aclk edge after bvalid rises
    if (later <= fall && x.resp_cycle - 2 > fall + 2) begin
      report($sformatf("%s: bvalid rose at edge %0d, after edge 2", what, x.resp_cycle - 2 - fall));
    end

    // only a write taken in full after the release stays
    reg_read(REG_THRESH, value);
    if (want == OKAY && first > clk_rise_cycle) expect32($sformatf("THRESH, %s", what), value, thresh_value);
    else expect32($sformatf("THRESH, %s", what), value, 0);
    if (second) expect_read("ITER written before the reset", REG_ITER, 7);

    if (later <= fall) outcomes = {outcomes, " O"};
    else if (x.resp === OKAY) outcomes = {outcomes, " A"};
    else outcomes = {outcomes, " S"};
  endtask

  task automatic test_reset_write();
    string  outcomes;
    longint timeout;
    ready_mode = READY_HIGH;
    feed_filler = 0;
    feed_gap_percent = 0;
    // A write left without an answer fails its own trial, not 3000 cycles later.
    timeout = axi_timeout;
    axi_timeout = 100;

    for (int second = 0; second < 2; second++) begin
      for (int order = 0; order < 3; order++) begin
        check_begin($sformatf("rst_n against a write's later half, %s, %s write since the resets", order_name(order),
                              pick(second, "second", "first")));
        outcomes = "";
        for (int offset = -WRITE_SPAN; offset <= WRITE_SPAN; offset++) reset_write_trial(offset, order, second, outcomes);
        check_end($sformatf("edges %0d to %0d:%s", 3 - WRITE_SPAN, 3 + WRITE_SPAN, outcomes));
      end
    end

    axi_timeout = timeout;
  endtask

  task automatic finish_run();
    for (int i = 0; i < MONITORS; i++) begin
      if (monitor_errors[i] == 0) $display("check %s: pass (%0d samples)", monitor_name[i], monitor_events[i]);
      else $display("BENCH FAIL check %s: %0d mismatches", monitor_name[i], monitor_errors[i]);
    end
    $display("largest gap between results with res_ready high: %0d cycles over %0d pairs", gap_largest, gap_pairs);
    if (expected_word.size() != 0) report($sformatf("%0d expected results never came", expected_word.size()));
    if (total_errors == 0 && checks_run > 0) begin
      $display("%s: %0d checks, %0d cycles", test_name, checks_run, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches, %0d of %0d checks failed", test_name, total_errors, checks_failed, checks_run);
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (started);
    while (cycle < watchdog_cycles) #(1000.0 * period_ns);
    report($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // a +test list runs its scenarios in order, in one simulation
  string test_list [$];
  int    turn = -1;
  bit    turn_over = 0;

  function automatic longint scenario_watchdog(string name);
    case (name)
      "workload":        return 4 * BLOCK_CYCLES;
      "reflections":     return 3 * BLOCK_CYCLES;
      "average":         return 9 * BLOCK_CYCLES;
      "threshold":       return 5 * BLOCK_CYCLES;
      "repeat_extremes": return 6 * BLOCK_CYCLES;
      "framing":         return 3 * BLOCK_CYCLES;
      "registers":       return 200000;
      "reset_sweep":     return 200000;
      "reset_traffic":   return 6 * BLOCK_CYCLES;
      "reset_solve":     return 5 * BLOCK_CYCLES;
      "idle":            return idle_window + 5000;
      "window_race":     return 3 * BLOCK_CYCLES;
      "reset_window":    return 3 * BLOCK_CYCLES;
      "status_banks":    return 14 * BLOCK_CYCLES;
      "reset_write":     return 20000;
      "ties":            return 2 * BLOCK_CYCLES;
      default:           return 0;
    endcase
  endfunction

  function automatic int test_place(string name);
    foreach (test_list[i]) if (test_list[i] == name) return i;
    return -1;
  endfunction

  initial begin : scheduler
    wait (tests_ready);
    foreach (test_list[i]) begin
      turn_over = 0;
      turn = i;
      wait (turn_over);
    end
    finish_run();
  end

  initial begin : main
    int first;
    bit known;
    rst_n = 1;
    axi_rst_n = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    write_idle();
    read_idle();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("idle_window=%d", idle_window));
    idle_traffic = $test$plusargs("idle_traffic");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9412;
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    phase_span_ps = period_ps - int'((DRIVE_NS + GUARD_NS) * 1000.0) - 30;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    for (int i = 0; i < 8; i++) void'(random32());
    watchdog_cycles = 0;
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (test_list[i]) begin
      known = scenario_watchdog(test_list[i]) > 0;
      for (int j = 0; j < i; j++) if (test_list[j] == test_list[i]) known = 0;
      if (!known) begin
        $display("BENCH FAIL unknown or repeated test '%s'", test_list[i]);
        $finish;
      end
      watchdog_cycles += scenario_watchdog(test_list[i]);
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("test %s, seed %0d, clk period %0d ps", test_name, seed, period_ps);
    started = 1;

    // power-on reset of both domains
    wait_cycles(2);
    pulse_reset(1, 1);
    monitors_on = 1;
    wait_cycles(4);

    tests_ready = 1;
  end

  // one process a test keeps each coroutine small enough to compile quickly
  initial begin : run_workload
    int place;
    wait (tests_ready);
    place = test_place("workload");
    if (place >= 0) begin
      wait (turn == place);
      test_workload();
      turn_over = 1;
    end
  end

  initial begin : run_reflections
    int place;
    wait (tests_ready);
    place = test_place("reflections");
    if (place >= 0) begin
      wait (turn == place);
      test_reflections();
      turn_over = 1;
    end
  end

  initial begin : run_average
    int place;
    wait (tests_ready);
    place = test_place("average");
    if (place >= 0) begin
      wait (turn == place);
      test_average();
      turn_over = 1;
    end
  end

  initial begin : run_threshold
    int place;
    wait (tests_ready);
    place = test_place("threshold");
    if (place >= 0) begin
      wait (turn == place);
      test_threshold();
      turn_over = 1;
    end
  end

  initial begin : run_repeat_extremes
    int place;
    wait (tests_ready);
    place = test_place("repeat_extremes");
    if (place >= 0) begin
      wait (turn == place);
      test_repeat_extremes();
      turn_over = 1;
    end
  end

  initial begin : run_framing
    int place;
    wait (tests_ready);
    place = test_place("framing");
    if (place >= 0) begin
      wait (turn == place);
      test_framing();
      turn_over = 1;
    end
  end

  initial begin : run_registers
    int place;
    wait (tests_ready);
    place = test_place("registers");
    if (place >= 0) begin
      wait (turn == place);
      test_registers();
      turn_over = 1;
    end
  end

  initial begin : run_reset_sweep
    int place;
    wait (tests_ready);
    place = test_place("reset_sweep");
    if (place >= 0) begin
      wait (turn == place);
      test_reset_sweep();
      turn_over = 1;
    end
  end

  initial begin : run_reset_traffic
    int place;
    wait (tests_ready);
    place = test_place("reset_traffic");
    if (place >= 0) begin
      wait (turn == place);
      test_reset_traffic();
      turn_over = 1;
    end
  end

  initial begin : run_reset_solve
    int place;
    wait (tests_ready);
    place = test_place("reset_solve");
    if (place >= 0) begin
      wait (turn == place);
      test_reset_solve();
      turn_over = 1;
    end
  end

  initial begin : run_window_race
    int place;
    wait (tests_ready);
    place = test_place("window_race");
    if (place >= 0) begin
      wait (turn == place);
      test_window_race();
      turn_over = 1;
    end
  end

  initial begin : run_reset_window
    int place;
    wait (tests_ready);
    place = test_place("reset_window");
    if (place >= 0) begin
      wait (turn == place);
      test_reset_window();
      turn_over = 1;
    end
  end

  initial begin : run_idle
    int place;
    wait (tests_ready);
    place = test_place("idle");
    if (place >= 0) begin
      wait (turn == place);
      test_idle();
      turn_over = 1;
    end
  end


  initial begin : run_status_banks
    int place;
    wait (tests_ready);
    place = test_place("status_banks");
    if (place >= 0) begin
      wait (turn == place);
      test_status_banks();
      turn_over = 1;
    end
  end

  initial begin : run_ties
    int place;
    wait (tests_ready);
    place = test_place("ties");
    if (place >= 0) begin
      wait (turn == place);
      test_ties();
      turn_over = 1;
    end
  end

  initial begin : run_reset_write
    int place;
    wait (tests_ready);
    place = test_place("reset_write");
    if (place >= 0) begin
      wait (turn == place);
      test_reset_write();
      turn_over = 1;
    end
  end

endmodule
