module fdc_top_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready,
  input  logic [1:0]  stall       // 0 ready, 1 random stalls, 2 held low
);

  localparam int MAX_LINES = 4096;
  localparam int MAX_RUNS = 65536;
  localparam logic [63:0] RUN_FIELDS = 64'hC3FF_F1FF_F000_FFFF;
  localparam logic [63:0] LINE_FIELDS = 64'hC004_FFFF_FF00_FFFF;

  logic [63:0] expected_lines [MAX_LINES];
  logic [63:0] expected_runs [MAX_RUNS];

  // CHECKER STATE
  bit          checking = 0;
  int          acquisition = 0;
  int          switch_line = 1 << 30;
  int          last_line = -1;
  longint unsigned received [int][$];
  bit          line_record_seen [int];
  int          missed_field [int];
  int          errors = 0;
  string       first_error = "";
  int          lines_checked = 0;
  int          lines_lost = 0;
  int          lines_missed = 0;
  int          lines_with_drops = 0;
  longint      dropped_total = 0;
  longint      records = 0;
  longint      acquisition_dropped = 0;
  int          carried_lines = 0;   // line ends missed before the start
  longint      carried_runs = 0;    // every run of those lines
  event        line_taken;

  bit verbose = $test$plusargs("verbose");

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    $display("[%0t] ERROR sink: %s", $time, message);
  endfunction

  function automatic void load(string folder);
    foreach (expected_lines[i])
      expected_lines[i] = '1;
    $readmemh({folder, "/lines.hex"}, expected_lines);
    $readmemh({folder, "/runs.hex"}, expected_runs);
  endfunction

  function automatic void begin_acquisition(int index);
    acquisition = index;
    switch_line = 1 << 30;
    last_line = -1;
    received.delete();
    line_record_seen.delete();
    missed_field.delete();
    acquisition_dropped = 0;
    carried_lines = 0;
    carried_runs = 0;
    checking = 1;
  endfunction

  function automatic int find_line(int line, int variant);
    for (int i = 0; i < MAX_LINES; i++) begin
      if (expected_lines[i] === '1)
        break;
      if (int'(expected_lines[i][63:56]) == acquisition && int'(expected_lines[i][55:40]) == line
          && int'(expected_lines[i][38:37]) == variant)
        return i;
    end
    return -1;
  endfunction

  // Label lines of this acquisition numbered above low and up to high
  function automatic int model_lines(int low, int high);
    int count;
    count = 0;
    for (int i = 0; i < MAX_LINES; i++) begin
      if (expected_lines[i] === '1)
        break;
      if (int'(expected_lines[i][63:56]) == acquisition && expected_lines[i][38:37] == 2'd0
          && int'(expected_lines[i][55:40]) > low && int'(expected_lines[i][55:40]) <= high)
        count++;
    end
    return count;
  endfunction

  // Model lines never closed count as lost. Runs left over belong to no LINE record.
  function automatic void end_acquisition(int line_count);
    int open_lines;
    open_lines = model_lines(last_line, 1 << 16);
    if (open_lines != 0) begin
      fail($sformatf("acquisition %0d: %0d of %0d label lines never closed", acquisition,
                     open_lines, line_count));
      lines_lost += open_lines;
    end
    if (model_lines(-1, 1 << 16) != line_count)
      fail($sformatf("acquisition %0d: model has %0d label lines, scenario says %0d", acquisition,
                     model_lines(-1, 1 << 16), line_count));
    foreach (received[line])
      if (received[line].size() != 0)
        fail($sformatf("acquisition %0d: %0d runs of line %0d without a LINE record",
                       acquisition, received[line].size(), line));
    checking = 0;
  endfunction

  // Label lines above the last LINE record, and their runs in the model
  function automatic void open_lines(output int lines, output longint runs);
    lines = 0;
    runs = 0;
    for (int i = 0; i < MAX_LINES && expected_lines[i] !== '1; i++)
      if (int'(expected_lines[i][63:56]) == acquisition && expected_lines[i][38:37] == 2'd0
          && int'(expected_lines[i][55:40]) > last_line) begin
        lines++;
        runs += longint'(expected_lines[i][36:24]);
      end
  endfunction

  // The next acquisition starts after line ends of this one found the record
  // FIFO full. Its first LINE record must report them as missed, and their
  // runs as dropped, since no LINE record was written in between.
  function automatic void carry_to(int index);
    int     lines;
    longint runs;
    open_lines(lines, runs);
    foreach (received[line])
      if (received[line].size() != 0)
        fail($sformatf("acquisition %0d: %0d runs of line %0d, whose LINE record was missed",
                       acquisition, received[line].size(), line));
    begin_acquisition(index);
    carried_lines = lines;
    carried_runs = runs;
  endfunction

  function automatic void ignore();
    checking = 0;
    received.delete();
  endfunction

  // Highest label line number of this acquisition in the model, -1 for none
  function automatic int last_model_line();
    int last;
    last = -1;
    for (int i = 0; i < MAX_LINES && expected_lines[i] !== '1; i++)
      if (int'(expected_lines[i][63:56]) == acquisition && int'(expected_lines[i][55:40]) > last)
        last = int'(expected_lines[i][55:40]);
    return last;
  endfunction

  // Counters start again for the next test of the same run
  function automatic void restart();
    checking = 0;
    received.delete();
    lines_checked = 0;
    lines_lost = 0;
    lines_missed = 0;
    lines_with_drops = 0;
    dropped_total = 0;
    records = 0;
    acquisition_dropped = 0;
    carried_lines = 0;
    carried_runs = 0;
  endfunction

  // RUN RECORDS
  function automatic void take_run(logic [63:0] word);
    int line;
    int start;
    int length;
    line = int'(word[15:0]);
    start = int'(word[55:44]);
    length = int'(word[40:28]);
    if ((word & ~RUN_FIELDS) != 0 || word[57:56] == 2'd0 || length == 0 || length > 4096
        || start + length > 4096)
      fail($sformatf("malformed RUN record %016x", word));
    if (line <= last_line)
      fail($sformatf("RUN record %016x after the LINE record of line %0d", word, last_line));
    received[line].push_back(word);
  endfunction

  // LINE RECORDS
  function automatic void take_line(logic [63:0] word);
    int line;
    int missed;
    int dropped;
    int expected_total;
    int received_total;
    int entry;
    int missing;
    int closed;
    bit group_bad;
    int counts [longint unsigned];
    line = int'(word[15:0]);
    if (verbose)
      $display("[%0t] sink: LINE %016x", $time, word);
    missed = int'(word[31:24]);
    dropped = int'(word[47:32]);
    if ((word & ~LINE_FIELDS) != 0)
      fail($sformatf("malformed LINE record %016x", word));
    if (line <= last_line) begin
      fail($sformatf("LINE record of line %0d after line %0d", line, last_line));
      return;
    end
    group_bad = 0;
    if (find_line(line, 0) < 0) begin
      fail($sformatf("acquisition %0d: label line %0d is not in the model", acquisition, line));
      group_bad = 1;
    end
    missing = model_lines(last_line, line - 1) + carried_lines;
    if (missed != 255 ? missed != missing : missing < 255)
      fail($sformatf("line %0d reports %0d missed line ends, %0d are missing", line, missed,
                     missing));
    line_record_seen[line] = 1;
    missed_field[line] = missed;
    expected_total = int'(carried_runs);
    received_total = 0;
    carried_lines = 0;
    carried_runs = 0;
    for (int number = last_line + 1; number <= line; number++) begin
      // Numbers of failed brackets are skipped and must carry no runs
      if (find_line(number, 0) < 0) begin
        if (received.exists(number) && received[number].size() != 0) begin
          fail($sformatf("acquisition %0d: %0d RUN records for line %0d, which is no label line",
                         acquisition, received[number].size(), number));
          group_bad = 1;
          received.delete(number);
        end
        continue;
      end
      entry = find_line(number, number >= switch_line);
      if (entry < 0) begin
        fail($sformatf("acquisition %0d: label line %0d has no weight set %0d in the model",
                       acquisition, number, number >= switch_line));
        group_bad = 1;
        continue;
      end
      if (number == line && word[50] != expected_lines[entry][39])
        fail($sformatf("line %0d: invalid flag %0d, model %0d", line, word[50],
                       expected_lines[entry][39]));
      counts.delete();
      for (int i = 0; i < int'(expected_lines[entry][36:24]); i++)
        counts[expected_runs[int'(expected_lines[entry][23:0]) + i] | 64'(number)]++;
      expected_total += int'(expected_lines[entry][36:24]);
      if (received.exists(number)) begin
        foreach (received[number][i]) begin
          if (!counts.exists(received[number][i]) || counts[received[number][i]] == 0) begin
            if (!group_bad)
              fail($sformatf("line %0d: RUN record %016x is not in the model (weight set %0d)",
                             number, received[number][i], number >= switch_line));
            group_bad = 1;
          end else begin
            counts[received[number][i]]--;
          end
        end
        received_total += received[number].size();
        received.delete(number);
      end
    end
    if (dropped != 16'hFFFF && received_total + dropped != expected_total) begin
      fail($sformatf("line %0d: %0d runs received + %0d dropped, model has %0d", line,
                     received_total, dropped, expected_total));
      group_bad = 1;
    end
    closed = model_lines(last_line, line);
    lines_checked += closed;
    if (group_bad)
      lines_lost += closed;
    if (dropped != 0 || missed != 0)
      lines_with_drops += closed;
    lines_missed += missed;
    dropped_total += dropped;
    acquisition_dropped += dropped;
    last_line = line;
    -> line_taken;
  endfunction

  // READY PATTERN
  logic [15:0] lfsr = 16'hACE1;
  int          hold = 0;

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    case (stall)
      2'd0: tready <= 1'b1;
      2'd2: tready <= 1'b0;
      default: begin
        if (hold != 0) begin
          hold <= hold - 1;
        end else if (lfsr[3:0] == 4'd0) begin
          tready <= 1'b0;
          hold <= int'(lfsr[7:4]);
        end else begin
          tready <= 1'b1;
        end
      end
    endcase
  end

  // STREAM RULES AND CAPTURE
  bit          was_held = 0;
  logic [63:0] held_data;
  logic        held_last;
  int          reset_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 1 && tvalid)
        fail("rec_tvalid high while the core is in reset");
      was_held = 0;
    end else begin
      if (was_held && reset_cycles == 0 && (!tvalid || tdata != held_data || tlast != held_last))
        fail($sformatf("rec_* changed while stalled: %016x -> %016x", held_data, tdata));
      reset_cycles = 0;
      if (tvalid && tready) begin
        records++;
        if (tlast != (tdata[63:62] == 2'b10))
          fail($sformatf("rec_tlast %0d with record %016x", tlast, tdata));
        if (checking) begin
          if (tdata[63:62] == 2'b01)
            take_run(tdata);
          else if (tdata[63:62] == 2'b10)
            take_line(tdata);
          else
            fail($sformatf("record of unknown type %016x", tdata));
        end
      end
      was_held = tvalid && !tready;
      held_data = tdata;
      held_last = tlast;
    end
  end

endmodule
