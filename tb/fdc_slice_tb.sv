`timescale 1ns / 1ps

module fdc_slice_tb;

  // CONSTANTS
  localparam int PAIRS = 512;
  localparam int LINE_WORDS = PAIRS + 1;
  localparam int COLUMNS = 2 * PAIRS;
  localparam int MAX_LINES = 64;
  localparam int MAX_OPS = 1024;
  localparam int MAX_LABEL_LINES = 16;
  localparam int LATENCY = 11;
  localparam int ACK_LIMIT = 600;
  localparam int RESET_CYCLES = 16;
  localparam int GAIN_HOLD = 16;
  localparam int CUT_SETTLE = 16;     // idle cycles after a line before a transfer may be cut
  localparam int MAX_ERRORS = 8;

  // OP FLAGS
  localparam int AFTER_RESET = 0;
  localparam int WRITE = 1;
  localparam int CUT_AT_ACK = 2;
  localparam int CUT_EARLY = 3;
  localparam int AHEAD = 4;
  localparam int AT_START = 5;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_sol = 1'b0;
  logic [19:0] pix_data = '0;
  logic [14:0] pix_tag = '0;
  wire         lbl_valid;
  wire         lbl_sol;
  wire  [3:0]  lbl_class;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;

  fdc_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_sol   (pix_sol),
    .pix_data  (pix_data),
    .pix_tag   (pix_tag),
    .lbl_valid (lbl_valid),
    .lbl_sol   (lbl_sol),
    .lbl_class (lbl_class),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // VECTORS
  logic [15:0] run_words [3];
  logic [31:0] gain_words [COLUMNS];
  logic [75:0] op_words [MAX_OPS];
  logic [19:0] line_words [MAX_LINES * LINE_WORDS];
  logic [31:0] gap_words [MAX_LINES * LINE_WORDS];
  logic [3:0]  expected_words [MAX_LABEL_LINES * PAIRS];

  string test = "";
  real   period_ns = 7.843;
  int    line_count = 0;
  int    op_count = 0;
  int    label_line_count = 0;
  longint watchdog_cycles = 0;

  function automatic string vector_path(string name);
    return $sformatf("tests/cases/slice_%s/%s", test, name);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish(0);
    end
    void'($value$plusargs("period_ns=%f", period_ns));

    run_words[0] = '0;
    run_words[1] = '0;
    run_words[2] = '0;
    $readmemh(vector_path("run.hex"), run_words);
    $readmemh(vector_path("gains.hex"), gain_words);
    $readmemh(vector_path("lines.hex"), line_words);
    $readmemh(vector_path("gaps.hex"), gap_words);
    line_count = int'(run_words[0]);
    op_count = int'(run_words[1]);
    label_line_count = int'(run_words[2]);
    if (op_count > 0)
      $readmemh(vector_path("cfg.hex"), op_words);
    if (label_line_count > 0)
      $readmemh(vector_path("expected.hex"), expected_words);

    if (line_count == 0 || line_count > MAX_LINES || op_count > MAX_OPS || label_line_count > MAX_LABEL_LINES) begin
      $display("BENCH FAIL vectors of test %s missing or too large (%0d lines, %0d ops, %0d label lines)",
               test, line_count, op_count, label_line_count);
      $finish(0);
    end
    watchdog_cycles = 20000 + 2 * COLUMNS + 1300 * line_count + (ACK_LIMIT + 50) * op_count;
    $display("test %s: %0d lines, %0d configuration ops, %0d label lines, clock %0.3f ns",
             test, line_count, op_count, label_line_count, period_ns);
  end

  // CLOCK
  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // SHARED STATE
  longint now = 0;                    // cycle being driven; the monitor closes it at the next rising edge
  logic   started = 1'b0;             // first reset released
  logic   drive_label = 1'b0;
  int     drive_label_line = 0;
  int     drive_pair = 0;
  logic   sampled_ack = 1'b0;
  logic [31:0] sampled_rdata = '0;
  longint sampled_ack_cycle = 0;
  int     monitor_errors = 0;
  int     driver_errors = 0;
  logic   finished = 1'b0;

  // STREAM AND CONFIGURATION DRIVER
  typedef enum logic [2:0] {BOOT, GAP, LINE, CUT, DRAIN} stream_state_t;
  stream_state_t stream_state = BOOT;

  int     line_index = 0;
  int     next_pair = 0;
  int     bubbles_left = 0;
  int     gap_left = 0;
  int     reset_left = RESET_CYCLES;
  int     sent_line = -1;
  int     pairs_sent = 0;
  int     released_line = -2;
  longint release_cycle = -1;
  longint hold_until = 0;
  int     labels_started = 0;
  int     drain_left = 40;

  longint line_start = -1;
  longint last_pair_cycle = 0;
  int     max_spacing = 0;
  int     cut_left = 0;

  int     gain_next = 0;
  int     op_next = 0;
  logic   busy = 1'b0;
  int     busy_line = 0;
  logic   busy_read = 1'b0;
  logic   busy_gain_write = 1'b0;
  logic [11:0] busy_addr = '0;
  logic [31:0] busy_expect = '0;
  logic [7:0] busy_flags = '0;
  longint busy_cycle = 0;
  int     busy_pair = 0;

  logic   ahead_open = 1'b0;
  logic   ahead_acked = 1'b0;
  longint ahead_ready = 0;
  int     ahead_line = 0;
  int     ahead_pair = 0;
  logic [11:0] ahead_addr = '0;

  function automatic int op_line(int index);
    return int'(op_words[index][75:64]);
  endfunction

  function automatic int op_pair(int index);
    return int'(op_words[index][63:52]);
  endfunction

  function automatic logic [7:0] op_flags(int index);
    return op_words[index][51:44];
  endfunction

  // A transfer flagged AT_START lets its line start in the cycle of its acknowledge
  function automatic logic cfg_pending_through(int line);
    if (gain_next < COLUMNS)
      return 1'b1;
    if (busy && busy_line <= line && !(busy_flags[AT_START] && cfg_ack === 1'b1))
      return 1'b1;
    return op_next < op_count && op_line(op_next) <= line;
  endfunction

  function automatic logic op_ready(int index);
    logic [7:0] flags;
    int line;
    flags = op_flags(index);
    line = op_line(index);
    if (flags[CUT_AT_ACK] || flags[CUT_EARLY])
      return stream_state == GAP && line_index == line && next_pair == 0 && now >= last_pair_cycle + CUT_SETTLE;
    if (flags[AFTER_RESET])
      return released_line == line - 1;
    if (flags[AT_START])
      return stream_state == GAP && line_index == line && next_pair == 0 && gap_left == 0 && rst_n &&
             now >= hold_until;
    if (line == 0 || released_line == line - 1 || sent_line >= line)
      return 1'b1;
    return sent_line == line - 1 && pairs_sent > op_pair(index);
  endfunction

  function automatic logic [31:0] gap_word(int line, int index);
    return gap_words[line * LINE_WORDS + index];
  endfunction

  function automatic logic is_label_tag(logic [19:0] tag);
    return tag[1:0] == 2'd1 && tag[2];
  endfunction

  task automatic driver_fail(string message);
    $display("BENCH FAIL cycle %0d: %s", now, message);
    driver_errors++;
  endtask

  // Pairs offered in reset must be ignored
  task automatic drive_idle();
    pix_valid = !rst_n && 1'($urandom);
    pix_sol = !rst_n && 1'($urandom);
    pix_data = 20'($urandom);
    pix_tag = 15'($urandom);
    drive_label = 1'b0;
  endtask

  task automatic drive_pair_now();
    logic [19:0] tag;
    tag = line_words[line_index * LINE_WORDS];
    if (ahead_open && line_index == ahead_line && next_pair > ahead_pair && (!ahead_acked || now < ahead_ready))
      driver_fail($sformatf("pair %0d of line %0d enters less than %0d cycles after the gain write to 0x%03h",
                            next_pair, line_index, GAIN_HOLD, ahead_addr));
    last_pair_cycle = now;
    pix_valid = 1'b1;
    pix_sol = next_pair == 0;
    pix_data = line_words[line_index * LINE_WORDS + 1 + next_pair];
    pix_tag = next_pair == 0 ? tag[14:0] : 15'($urandom);
    drive_label = is_label_tag(tag);
    drive_label_line = labels_started;
    drive_pair = next_pair;
    if (next_pair == 0) begin
      if (line_start >= 0 && now - line_start > longint'(max_spacing))
        max_spacing = int'(now - line_start);
      line_start = now;
      sent_line = line_index;
      pairs_sent = 0;
    end
    pairs_sent++;
    next_pair++;
    if (next_pair == PAIRS) begin
      if (is_label_tag(tag))
        labels_started++;
      line_index++;
      next_pair = 0;
      stream_state = GAP;
      if (line_index < line_count)
        gap_left = int'(gap_word(line_index, 0) & 32'hFFFF);
    end else begin
      bubbles_left = int'(gap_word(line_index, 1 + next_pair));
    end
  endtask

  function automatic logic cut_here();
    logic [31:0] control;
    control = gap_word(line_index, 0);
    return control[28] && int'(control[25:16]) == next_pair;
  endfunction

  task automatic start_cut();
    logic [19:0] tag;
    tag = line_words[line_index * LINE_WORDS];
    if (busy)
      driver_fail("bench vectors put a configuration transfer in flight at a reset");
    rst_n = 1'b0;
    reset_left = RESET_CYCLES - 1;
    stream_state = CUT;
    if (is_label_tag(tag))
      labels_started++;
    line_start = -1;
    drive_idle();
  endtask

  task automatic stream_step();
    case (stream_state)
      BOOT: begin
        if (reset_left > 1) begin
          reset_left--;
        end else begin
          rst_n = 1'b1;
          started = 1'b1;
          stream_state = GAP;
          gap_left = int'(gap_word(0, 0) & 32'hFFFF);
        end
        drive_idle();
      end
      GAP: begin
        drive_idle();
        if (line_index >= line_count) begin
          stream_state = DRAIN;
        end else if (gap_left > 0) begin
          gap_left--;
        end else if (rst_n && !cfg_pending_through(line_index) && now >= hold_until) begin
          if (cut_here()) begin
            start_cut();
          end else begin
            stream_state = LINE;
            drive_pair_now();
          end
        end
      end
      LINE: begin
        if (cut_here()) begin
          start_cut();
        end else if (bubbles_left > 0) begin
          drive_idle();
          bubbles_left--;
        end else begin
          drive_pair_now();
        end
      end
      CUT: begin
        if (reset_left > 0) begin
          reset_left--;
        end else begin
          rst_n = 1'b1;
          released_line = line_index;
          release_cycle = now;
          line_index++;
          next_pair = 0;
          stream_state = GAP;
          if (line_index < line_count)
            gap_left = int'(gap_word(line_index, 0) & 32'hFFFF);
        end
        drive_idle();
      end
      DRAIN: begin
        drive_idle();
        if (drain_left > 0)
          drain_left--;
      end
      default: drive_idle();
    endcase
  endtask

  task automatic cfg_idle();
    cfg_req = !rst_n && 1'($urandom);
    cfg_we = 1'($urandom);
    cfg_addr = 12'($urandom);
    cfg_wdata = $urandom;
  endtask

  task automatic cfg_issue(logic write, logic [11:0] addr, logic [31:0] data, int line, logic [7:0] flags, int pair);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = write ? data : $urandom;
    busy = 1'b1;
    busy_line = line;
    busy_read = !write;
    busy_gain_write = write && addr < 12'(COLUMNS);
    busy_addr = addr;
    busy_expect = data;
    busy_flags = flags;
    busy_cycle = now;
    busy_pair = pair;
    if (flags[AHEAD]) begin
      ahead_open = 1'b1;
      ahead_acked = 1'b0;
      ahead_line = line - 1;
      ahead_pair = pair;
      ahead_addr = addr;
    end
  endtask

  task automatic cfg_complete();
    if (!(busy && sampled_ack && sampled_ack_cycle == now - 1))
      return;
    busy = 1'b0;
    if (busy_read && sampled_rdata !== busy_expect)
      driver_fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", busy_addr, sampled_rdata, busy_expect));
    if (busy_gain_write && hold_until < sampled_ack_cycle + GAIN_HOLD)
      hold_until = sampled_ack_cycle + GAIN_HOLD;
    if (busy_flags[AHEAD]) begin
      ahead_acked = 1'b1;
      ahead_ready = sampled_ack_cycle + GAIN_HOLD;
    end
    if (busy_flags[AT_START] && line_start != sampled_ack_cycle)
      driver_fail($sformatf("line %0d did not start in the acknowledge cycle of the write to 0x%03h", busy_line,
                            busy_addr));
  endtask

  // RESETS FROM THE CONFIGURATION OPS
  // A cut at the acknowledge lowers rst_n in the ack cycle itself, so the
  // monitor sees the reset and the ack in the same cycle.
  task automatic cut_transfer();
    if (busy_flags[CUT_AT_ACK] && busy_read && cfg_rdata !== busy_expect)
      driver_fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", busy_addr, cfg_rdata, busy_expect));
    busy = 1'b0;
    rst_n = 1'b0;
    cut_left = RESET_CYCLES;
    line_start = -1;
  endtask

  task automatic reset_step();
    if (cut_left > 0) begin
      cut_left--;
      if (cut_left == 0) begin
        rst_n = 1'b1;
        released_line = line_index - 1;
        release_cycle = now;
      end
    end else if (busy && busy_flags[CUT_AT_ACK] && cfg_ack === 1'b1) begin
      cut_transfer();
    end else if (busy && busy_flags[CUT_EARLY] && now == busy_cycle + longint'(busy_pair)) begin
      if (cfg_ack !== 1'b0)
        driver_fail($sformatf("transfer to 0x%03h acknowledged before its planned cut", busy_addr));
      cut_transfer();
    end
  endtask

  task automatic cfg_step();
    logic [7:0] flags;
    if (busy)
      return;
    if (!started || !rst_n) begin
      cfg_idle();
    end else if (gain_next < COLUMNS) begin
      cfg_issue(1'b1, 12'(gain_next), gain_words[gain_next], 0, '0, 0);
      gain_next++;
    end else if (op_next < op_count && op_ready(op_next)) begin
      flags = op_flags(op_next);
      if (flags[AFTER_RESET] && release_cycle != now)
        driver_fail("bench vectors delay the access after a reset");
      cfg_issue(flags[WRITE], op_words[op_next][43:32], op_words[op_next][31:0], op_line(op_next), flags,
                op_pair(op_next));
      op_next++;
    end else begin
      cfg_idle();
    end
  endtask

  always @(negedge clk) begin
    if (!finished) begin
      cfg_complete();
      reset_step();
      stream_step();
      cfg_step();
      if (stream_state == DRAIN && drain_left == 0 && !busy && op_next >= op_count && cut_left == 0)
        finish_run();
    end
  end

  // MONITOR
  logic   expect_valid [16];
  logic   expect_sol [16];
  int     expect_index [16];
  longint reset_low = 0;
  logic   outstanding = 1'b0;
  logic   outstanding_write = 1'b0;
  logic   outstanding_gain = 1'b0;
  logic   pair_gap = 1'b0;                // a cycle without a pair since the request
  longint request_cycle = 0;
  longint labels_checked = 0;
  logic [3:0]  last_class = '0;
  logic [31:0] last_rdata = '0;

  task automatic monitor_fail(string message);
    $display("BENCH FAIL cycle %0d: %s", now, message);
    monitor_errors++;
  endtask

  task automatic clear_pipe();
    for (int i = 0; i < 16; i++) begin
      expect_valid[i] = 1'b0;
      expect_sol[i] = 1'b0;
      expect_index[i] = 0;
    end
  endtask

  initial clear_pipe();

  task automatic check_labels();
    int slot;
    int index;
    logic [3:0] expected;
    slot = int'((now - LATENCY) & 15);
    if (lbl_valid !== expect_valid[slot]) begin
      if (lbl_valid)
        last_class = lbl_class;
      if (expect_valid[slot])
        monitor_fail($sformatf("no label for columns %0d and %0d, due %0d cycles after its pair",
                               2 * (expect_index[slot] % PAIRS), 2 * (expect_index[slot] % PAIRS) + 1, LATENCY));
      else
        monitor_fail($sformatf("lbl_valid is %b outside the label pairs", lbl_valid));
    end else if (lbl_valid) begin
      index = expect_index[slot];
      expected = expected_words[index];
      if (lbl_sol !== expect_sol[slot])
        monitor_fail($sformatf("lbl_sol is %b at column %0d of label line %0d", lbl_sol, 2 * (index % PAIRS), index / PAIRS));
      for (int half = 0; half < 2; half++)
        if (lbl_class[2 * half +: 2] !== expected[2 * half +: 2])
          monitor_fail($sformatf("label line %0d column %0d: expected %0d, got %0d",
                                 index / PAIRS, 2 * (index % PAIRS) + half, expected[2 * half +: 2],
                                 lbl_class[2 * half +: 2]));
      labels_checked++;
      last_class = lbl_class;
    end else if (lbl_class !== last_class) begin
      monitor_fail($sformatf("lbl_class moved from %h to %h with lbl_valid low", last_class, lbl_class));
      last_class = lbl_class;
    end

    slot = int'(now & 15);
    expect_valid[slot] = pix_valid && drive_label;
    expect_sol[slot] = pix_sol;
    expect_index[slot] = drive_label_line * PAIRS + drive_pair;
  endtask

  task automatic check_cfg();
    if (cfg_ack) begin
      if (!outstanding)
        monitor_fail("cfg_ack without an outstanding request");
      else if (outstanding_write && cfg_rdata !== '0)
        monitor_fail($sformatf("cfg_rdata is 0x%08h with the acknowledge of a write", cfg_rdata));
      else if (outstanding_gain && !pair_gap)
        monitor_fail("gain access acknowledged with a pair in every cycle since its request");
      outstanding = 1'b0;
      last_rdata = cfg_rdata;
    end else if (cfg_rdata !== last_rdata) begin
      monitor_fail($sformatf("cfg_rdata moved from 0x%08h to 0x%08h between acknowledges", last_rdata, cfg_rdata));
      last_rdata = cfg_rdata;
    end
    if (cfg_req && !cfg_ack && !outstanding) begin
      outstanding = 1'b1;
      outstanding_write = cfg_we;
      outstanding_gain = cfg_addr < 12'(COLUMNS);
      pair_gap = 1'b0;
      request_cycle = now;
    end
    if (outstanding && !pix_valid)
      pair_gap = 1'b1;
    if (outstanding && now - request_cycle > ACK_LIMIT)
      monitor_fail($sformatf("no cfg_ack %0d cycles after the request for 0x%03h", ACK_LIMIT, cfg_addr));
  endtask

  always @(posedge clk) begin
    if (!finished) begin
      sampled_ack = 1'b0;
      if (!rst_n) begin
        reset_low++;
        clear_pipe();
        outstanding = 1'b0;
        last_class = '0;
        last_rdata = '0;
        // Outputs are judged from the second cycle of the power-up reset, because its first edge clears them
        if ((started || reset_low > 1) && (lbl_valid !== 1'b0 || cfg_ack !== 1'b0))
          monitor_fail($sformatf("lbl_valid %b, cfg_ack %b in reset", lbl_valid, cfg_ack));
      end else begin
        reset_low = 0;
        if ($isunknown({lbl_valid, lbl_sol, lbl_class, cfg_ack, cfg_rdata}))
          monitor_fail($sformatf("unknown output after reset: lbl_valid %b, lbl_sol %b, lbl_class %b, cfg_ack %b, cfg_rdata %h",
                                 lbl_valid, lbl_sol, lbl_class, cfg_ack, cfg_rdata));
        check_labels();
        check_cfg();
        sampled_ack = cfg_ack === 1'b1;
        sampled_rdata = cfg_rdata;
        sampled_ack_cycle = now;
      end

      if (monitor_errors + driver_errors >= MAX_ERRORS) begin
        $display("BENCH FAIL stopped after %0d errors", monitor_errors + driver_errors);
        $finish(0);
      end
      if (watchdog_cycles > 0 && now > watchdog_cycles) begin
        $display("BENCH FAIL watchdog at cycle %0d: line %0d, pair %0d, op %0d of %0d", now, line_index,
                 next_pair, op_next, op_count);
        $finish(0);
      end
      now++;
    end
  end

  // END OF RUN
  task automatic finish_run();
    longint due;
    finished = 1'b1;
    due = 0;
    for (int line = 0; line < line_count; line++) begin
      logic [31:0] control;
      control = gap_word(line, 0);
      if (is_label_tag(line_words[line * LINE_WORDS]) && !control[28])
        due += PAIRS;
    end
    $display("%0d cycles, %0d labels checked, %0d configuration ops, largest line spacing %0d cycles",
             now, labels_checked, op_count, max_spacing);
    if (labels_checked < due)
      $display("BENCH FAIL %0d labels checked, %0d due", labels_checked, due);
    else if (monitor_errors + driver_errors > 0)
      $display("BENCH FAIL %0d errors", monitor_errors + driver_errors);
    else begin
      if (test == "workload")
        $display("FIGURE line_cycles %0d", max_spacing);
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

endmodule
