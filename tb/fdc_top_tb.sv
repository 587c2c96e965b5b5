`timescale 1ns / 1ps

module fdc_top_tb;

  // CLOCKS AND RESETS
  real  core_period = 7.843;
  logic clk_core = 1'b0;
  logic clk_cam = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cam_n = 1'b1;
  logic rst_ahb_n = 1'b1;

  // Resets fall after time 0 so that every asynchronous clear sees an edge.
  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_cam_n = 1'b0;
    rst_ahb_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.37;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Camera and fabric clocks start at phases unrelated to the core clock.
  initial begin
    #2.71;
    forever #5.0 clk_cam = ~clk_cam;
  end

  initial begin
    #6.13;
    forever #10.0 clk_ahb = ~clk_ahb;
  end

  // DUT
  logic [79:0] cam_data;
  logic        cam_valid;
  logic [63:0] rec_tdata;
  logic        rec_tvalid;
  logic        rec_tlast;
  logic        rec_tready;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        enc_a;
  logic        enc_b;
  logic        trig_line;
  logic [2:0]  trig_strobe;
  logic [5:0]  scan_out;
  logic [7:0]  web_mode = 8'h40;
  logic [1:0]  stall = 2'd0;
  int          web_count;

  fdc_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cam       (clk_cam),
    .rst_cam_n     (rst_cam_n),
    .cam_data      (cam_data),
    .cam_valid     (cam_valid),
    .rec_tdata     (rec_tdata),
    .rec_tvalid    (rec_tvalid),
    .rec_tlast     (rec_tlast),
    .rec_tready    (rec_tready),
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .enc_a         (enc_a),
    .enc_b         (enc_b),
    .trig_line     (trig_line),
    .trig_strobe   (trig_strobe),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out)
  );

  fdc_top_camera camera (
    .clk_cam   (clk_cam),
    .cam_data  (cam_data),
    .cam_valid (cam_valid)
  );

  fdc_top_encoder encoder (
    .clk   (clk_core),
    .mode  (web_mode),
    .enc_a (enc_a),
    .enc_b (enc_b),
    .count (web_count)
  );

  fdc_top_sink sink (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .tdata  (rec_tdata),
    .tvalid (rec_tvalid),
    .tlast  (rec_tlast),
    .tready (rec_tready),
    .stall  (stall)
  );

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] TRIG_PERIOD = 16'h0008;
  localparam logic [15:0] CAM_WINDOW = 16'h000C;
  localparam logic [15:0] POSITION = 16'h0010;
  localparam logic [15:0] LINE_COUNT = 16'h0014;
  localparam logic [15:0] DROP_COUNT = 16'h0018;
  localparam logic [15:0] MIN_RUN = 16'h001C;
  localparam logic [15:0] FILTER_COUNT = 16'h0020;
  localparam logic [15:0] PARTITION = 16'h1000;
  localparam logic [15:0] COMMIT = 16'h1030;
  localparam logic [15:0] GAINS = 16'h4000;

  localparam int NORMAL = 0;
  localparam int DROP = 1;
  localparam int SHORT = 2;
  localparam int EXTRA = 3;
  localparam int LONG = 4;
  localparam int CAM_RESET = 5;
  localparam int OVERFLOW = 6;
  localparam int FILL = 7;
  localparam int HELD = 8;
  localparam int EARLY = 9;

  localparam int STOP_BY_BENCH = 1;
  localparam int BURST_WHILE_OFF = 2;
  localparam int STALE_AFTER_START = 4;
  localparam int RESTART_AT_ONCE = 8;
  localparam int RESTART_IN_PAD = 16;

  // FAILURES
  int    errors = 0;
  string first_error = "";
  string test = "workload";
  string cases = "tests/cases";
  string folder;

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

  task automatic finish();
    int total;
    total = errors + sink.errors;
    if (shortest_latency < 1.0e9)
      $display("shortest camera latency %0.1f core cycles", shortest_latency / core_period);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", total,
               first_error != "" ? first_error : sink.first_error);
      $error("%0d checks failed", total);
    end
    $finish;
  endtask

  // CYCLE COUNT AND RESET TIMES
  longint core_cycle = 0;
  realtime core_reset_fall = -1.0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(negedge rst_core_n)
    core_reset_fall = $realtime;

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // AHB MASTER
  // The master drives 1 ns after the edge and reads the responses sampled at the
  // edge, so it never races the slave's flops.
  logic        sampled_hreadyout;
  logic        sampled_hresp;
  logic [31:0] sampled_hrdata;

  always @(posedge clk_ahb) begin
    sampled_hreadyout <= ahb_hreadyout;
    sampled_hresp <= ahb_hresp;
    sampled_hrdata <= ahb_hrdata;
  end

  task automatic ahb_edge();
    @(posedge clk_ahb);
    #1;
  endtask

  bit      ahb_locked = 0;
  event    ahb_accepted;
  realtime ahb_accept_time;

  task automatic ahb_lock();
    while (ahb_locked)
      ahb_edge();
    ahb_locked = 1;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata,
                              output bit error, output bit aborted, input bit at_once = 0);
    bit      core_reset_at_accept;
    realtime accept_time;
    int      wait_states;
    ahb_lock();
    aborted = 0;
    error = 0;
    rdata = '0;
    if (!at_once)
      ahb_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    do
      ahb_edge();
    while (!sampled_hreadyout);
    accept_time = $realtime;
    ahb_accept_time = accept_time;
    core_reset_at_accept = !rst_core_n;
    if (!rst_ahb_n)
      aborted = 1;
    -> ahb_accepted;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = wdata;
    wait_states = 0;
    while (!aborted) begin
      ahb_edge();
      if (!rst_ahb_n)
        aborted = 1;
      else if (sampled_hreadyout)
        break;
      wait_states++;
      // A gain access can wait behind a padded line, about 200 fabric cycles
      if (wait_states == 2000) begin
        fail($sformatf("%s %04x has no response after %0d wait states", write ? "write" : "read",
                       address, wait_states));
        finish();
      end
    end
    if (!aborted) begin
      error = sampled_hresp;
      rdata = sampled_hrdata;
      if (core_reset_at_accept && !error)
        fail($sformatf("OKAY for %s %04x accepted while the core was in reset",
                       write ? "write" : "read", address));
      if (!error && core_reset_fall > accept_time && $realtime - core_reset_fall > 60.0)
        fail($sformatf("OKAY for %s %04x after a core reset in its wait state",
                       write ? "write" : "read", address));
    end
    ahb_locked = 0;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    ahb_transfer(1, address, data, 3'd2, rdata, error, aborted);
    if (error || aborted)
      fail($sformatf("write %04x = %08x: %s", address, data, aborted ? "aborted" : "ERROR"));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(0, address, '0, 3'd2, data, error, aborted);
    if (error || aborted)
      fail($sformatf("read %04x: %s", address, aborted ? "aborted" : "ERROR"));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input string name);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (%04x) reads %08x, expected %08x", name, address, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    ahb_transfer(write, address, 32'h0000_0040, size, rdata, error, aborted);
    if (!error)
      fail($sformatf("%s %04x size %0d gives OKAY, expected ERROR", write ? "write" : "read",
                     address, size));
  endtask

  // Writes a list of words back to back, each address phase in the previous data phase.
  task automatic ahb_write_burst(input logic [15:0] addresses [$], input logic [31:0] data [$],
                                 input bit incrementing);
    ahb_lock();
    ahb_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = addresses[0];
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hburst = incrementing ? 3'd1 : 3'd0;
    for (int i = 0; i <= addresses.size(); i++) begin
      do
        ahb_edge();
      while (!sampled_hreadyout);
      if (i > 0 && sampled_hresp)
        fail($sformatf("burst write %04x gives ERROR", addresses[i - 1]));
      if (i == addresses.size())
        break;
      ahb_hwdata = data[i];
      if (i + 1 < addresses.size()) begin
        ahb_haddr = addresses[i + 1];
        ahb_htrans = incrementing ? 2'd3 : 2'd2;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'd0;
        ahb_hburst = 3'd0;
      end
    end
    ahb_locked = 0;
  endtask

  task automatic ahb_wait_ready(string what);
    int wait_states;
    wait_states = 0;
    do begin
      ahb_edge();
      wait_states++;
      if (wait_states == 2000) begin
        fail($sformatf("%s has no response after %0d wait states", what, wait_states));
        finish();
      end
    end while (!sampled_hreadyout);
  endtask

  // A write whose data phase is the address phase of a read, so the read's
  // data phase directly follows the write's. HWDATA changes as soon as the
  // write's data phase ends.
  task automatic ahb_write_read(input logic [15:0] write_address, input logic [31:0] wdata,
                                input logic [2:0] size, input logic [15:0] read_address,
                                output bit write_error, output logic [31:0] rdata,
                                output bit read_error);
    ahb_lock();
    ahb_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = write_address;
    ahb_hwrite = 1'b1;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    ahb_wait_ready($sformatf("write %04x", write_address));
    ahb_accept_time = $realtime;
    -> ahb_accepted;
    ahb_hwdata = wdata;
    ahb_haddr = read_address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_wait_ready($sformatf("write %04x", write_address));
    write_error = sampled_hresp;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = ~wdata;
    ahb_wait_ready($sformatf("read %04x after a write", read_address));
    read_error = sampled_hresp;
    rdata = sampled_hrdata;
    ahb_locked = 0;
  endtask

  task automatic check_write_read(input logic [15:0] write_address, input logic [31:0] wdata,
                                  input logic [15:0] read_address, input logic [31:0] expected,
                                  input string name);
    logic [31:0] rdata;
    bit write_error;
    bit read_error;
    ahb_write_read(write_address, wdata, 3'd2, read_address, write_error, rdata, read_error);
    if (write_error)
      fail($sformatf("write %04x = %08x before a read: ERROR", write_address, wdata));
    if (read_error)
      fail($sformatf("read %04x in the data phase after a write: ERROR", read_address));
    else if (rdata !== expected)
      fail($sformatf("%s (%04x) reads %08x right after a write to %04x, expected %08x", name,
                     read_address, rdata, write_address, expected));
  endtask

  // AHB RESPONSE RULES
  logic previous_first_error = 1'b0;
  int   release_edges = 2;

  int   fabric_reset_edges = 0;

  // The slave holds hreadyout low in reset and for two edges after the fabric
  // reset rises, so no transfer is taken before it can answer. Its reset needs
  // an edge to act from a random start.
  always @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      if (ahb_hreadyout && fabric_reset_edges >= 2)
        fail("ahb_hreadyout high while the fabric domain is in reset");
      fabric_reset_edges++;
      previous_first_error <= 1'b0;
      release_edges = 0;
    end else if (release_edges < 2) begin
      fabric_reset_edges = 0;
      if (ahb_hreadyout)
        fail($sformatf("ahb_hreadyout high at fabric edge %0d after the reset", release_edges + 1));
      if (ahb_hresp)
        fail("ahb_hresp high while the fabric reset is released");
      release_edges++;
    end else begin
      if (previous_first_error && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response without its second cycle");
      if (ahb_hresp && ahb_hreadyout && !previous_first_error)
        fail("ERROR response without its first cycle");
      previous_first_error <= ahb_hresp && !ahb_hreadyout;
    end
  end

  // GAINS, WEIGHTS, SCENARIO
  logic [31:0] gains [4096];
  logic [15:0] sparse [64];
  logic [31:0] weights [27];
  logic [63:0] scenario [1024];
  int          period = 1000;
  int          window = 300;
  int          latency = 60;
  int          commit_trigger = 0;
  int          acquisition_count = 0;
  int          acquisition_entry [16];
  int          reads_after_writes = 0;  // 1 starts check_reads_after_writes, which sets 2
  int          long_state = 0;      // the same for test_long
  int          silent_shadows = 0;  // the same for write_silent_shadows
  bit          gains_loaded = 0;    // the full table, once a run

  function automatic logic [15:0] gain_address(int column);
    return GAINS + 16'(column / 1024 * 'h1000) + 16'(column % 1024 * 4);
  endfunction

  // Each file is read from the folder that the log names. A missing file
  // leaves all ones in the words that are checked, which fails the run.
  task automatic load_vectors();
    string common;
    void'($value$plusargs("cases=%s", cases));
    folder = {cases, "/top_", test};
    common = {cases, "/top_common"};
    foreach (gains[i])
      gains[i] = '1;
    foreach (sparse[i])
      sparse[i] = '1;
    foreach (weights[i])
      weights[i] = '1;
    foreach (scenario[i])
      scenario[i] = '1;
    $display("vectors: %s/gains.hex, sparse.hex, images.hex", common);
    $display("vectors: %s/scenario.hex, weights.hex, lines.hex, runs.hex", folder);
    $readmemh({common, "/gains.hex"}, gains);
    $readmemh({common, "/sparse.hex"}, sparse);
    $readmemh({folder, "/weights.hex"}, weights);
    $readmemh({folder, "/scenario.hex"}, scenario);
    sink.load(folder);
    if (gains[4095] === '1 || sparse[0] === '1 || weights[0] === '1 || !camera.load({common, "/images.hex"}))
    begin
      fail({"vectors missing in ", common, " or ", folder});
      finish();
    end
    if (scenario[0][63:60] != 4'hF) begin
      fail({"no scenario in ", folder});
      finish();
    end
    commit_trigger = int'(scenario[0][59:48]);
    period = int'(scenario[0][47:32]);
    window = int'(scenario[0][31:16]);
    latency = int'(scenario[0][15:0]);
    foreach (scenario[i])
      if (scenario[i][63:60] == 4'h1) begin
        acquisition_entry[acquisition_count] = i;
        acquisition_count++;
      end
  endtask

  task automatic load_gains(bit sparse_only);
    logic [15:0] addresses [$];
    logic [31:0] data [$];
    if (gains_loaded)
      return;
    if (sparse_only) begin
      foreach (sparse[i])
        if (sparse[i] !== '1) begin
          addresses.push_back(gain_address(int'(sparse[i])));
          data.push_back(gains[sparse[i]]);
        end
    end else begin
      foreach (gains[c]) begin
        addresses.push_back(gain_address(c));
        data.push_back(gains[c]);
      end
    end
    ahb_write_burst(addresses, data, 0);
    gains_loaded = !sparse_only;
  endtask

  task automatic check_gains(int count);
    for (int i = 0; i < count; i++) begin
      int column;
      column = int'(sparse[i * 7 % 40]);
      expect_read(gain_address(column), gains[column] & 32'h3FFF_FFFF,
                  $sformatf("GAIN[%0d]", column));
    end
  endtask

  task automatic write_weights(int set, bit commit);
    for (int i = 0; i < 9; i++)
      ahb_write(PARTITION + 16'((i < 6 ? i : i + 2) * 4), weights[set * 9 + i]);
    if (commit)
      ahb_write(COMMIT, 32'd1);
  endtask

  function automatic logic [31:0] register_value(int index, logic [31:0] data);
    if (index >= 6)
      return 32'(signed'(data[18:0]));
    return index % 2 == 1 ? data & 32'h0000_FFFF : data;
  endfunction

  // Reads come from slice 0 only, writes go to all four
  task automatic check_weights(int set);
    for (int i = 0; i < 9; i++)
      expect_read(PARTITION + 16'((i < 6 ? i : i + 2) * 4),
                  register_value(i, weights[set * 9 + i]), $sformatf("partition register %0d", i));
  endtask

  // TRIGGERS
  int     trigger_index = 0;
  int     trigger_limit = 0;
  int     scenario_acquisition = -1;
  bit     free_running = 0;
  int     free_beats = 512;
  longint last_trigger_cycle = 0;
  longint first_trigger_cycle = 0;
  int     trigger_width = 0;
  logic   previous_trigger = 1'b0;
  logic [2:0] current_strobe;
  realtime last_trigger_time = -1.0;

  function automatic void on_trigger(int k);
    logic [63:0] entry;
    int image;
    int beats;
    if (sink.verbose)
      $display("[%0t] trigger %0d strobes %03b", $time, k, trig_strobe);
    if (free_running) begin
      camera.schedule(k % 3 == 0 ? 20 : k % 3 == 1 ? 21 : 22, free_beats, latency);
      return;
    end
    if (scenario_acquisition < 0 || k >= trigger_limit) begin
      fail($sformatf("trigger %0d after the expected stop", k));
      return;
    end
    entry = scenario[acquisition_entry[scenario_acquisition] + 1 + k];
    image = int'(entry[7:0]);
    beats = int'(entry[31:16]);
    web_mode <= entry[15:8];
    place_encoder(k, int'(entry[14:8]));
    case (int'(entry[39:32]))
      DROP: ;
      OVERFLOW, FILL, HELD, EARLY: schedule_padded(k, entry);
      EXTRA: begin
        camera.schedule(image, 512, latency);
        camera.schedule(image, 512, latency);
      end
      default: camera.schedule(image, beats, latency);
    endcase
  endfunction

  // BURSTS DURING PADDING
  // In camera cycles. The FIFO fills behind a short line well after its one
  // beat has been popped, and the last burst of FILL comes once the bench has
  // stopped acquisition, which is about 150 cycles after the trigger.
  localparam int FILL_GAP = 20;
  localparam int AFTER_STOP = 250;

  int early_lead = 0;

  function automatic void schedule_padded(int k, logic [63:0] entry);
    logic [63:0] next;
    int image;
    int beats;
    int trailing;
    image = int'(entry[7:0]);
    beats = int'(entry[31:16]);
    trailing = int'(entry[59:50]);
    case (int'(entry[39:32]))
      OVERFLOW: begin
        camera.schedule(image, beats, latency);
        camera.schedule(image, trailing, latency);
      end
      FILL: begin
        camera.schedule(image, beats, latency);
        camera.schedule(image, trailing, latency + FILL_GAP);
        camera.schedule(image, 2 * trailing, latency + AFTER_STOP);
      end
      HELD: begin
        next = scenario[acquisition_entry[scenario_acquisition] + 2 + k];
        camera.schedule(int'(next[7:0]), int'(next[31:16]), early_lead);
      end
      default: ;
    endcase
  endfunction

  int core_reset_edges = 0;

  always @(posedge clk_core) begin
    if (rst_core_n)
      core_reset_edges <= 0;
    else
      core_reset_edges <= core_reset_edges + 1;
  end

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (trig_line && !previous_trigger) begin
        if (trig_strobe != 3'b001 << (trigger_index % 3))
          fail($sformatf("trigger %0d has strobes %03b", trigger_index, trig_strobe));
        if (trigger_index > 0 && core_cycle - last_trigger_cycle != longint'(period))
          fail($sformatf("trigger %0d came %0d cycles after the previous one", trigger_index,
                         core_cycle - last_trigger_cycle));
        if (trigger_index == 0)
          first_trigger_cycle = core_cycle;
        last_trigger_cycle = core_cycle;
        last_trigger_time = $realtime;
        current_strobe = trig_strobe;
        trigger_width = 0;
        on_trigger(trigger_index);
        trigger_index++;
      end
      if (trig_line) begin
        trigger_width++;
        if (trig_strobe != current_strobe)
          fail("strobes changed during a trigger");
      end else if (trig_strobe != 3'd0) begin
        fail($sformatf("strobes %03b without trig_line", trig_strobe));
      end
      if (!trig_line && previous_trigger && trigger_width != 16)
        fail($sformatf("trigger %0d was %0d cycles wide", trigger_index - 1, trigger_width));
      previous_trigger = trig_line;
    end else begin
      previous_trigger = 1'b0;
      // The reset needs a clock edge to act from a random start
      if (trig_line && core_reset_edges >= 2)
        fail("trig_line high in core reset");
    end
  end

  // PLACED ENCODER STEPS
  // An entry of type 4 after an acquisition's triggers places the steps that
  // follow trigger k: the first one delay cycles after the bench sees the
  // trigger, then steps of them at the interval of the trigger's mode.
  function automatic void place_encoder(int k, int interval);
    for (int i = acquisition_entry[scenario_acquisition] + 1; i < 1024; i++) begin
      if (scenario[i][63:60] == 4'h1 || scenario[i][63:60] == 4'hE)
        break;
      if (scenario[i][63:60] == 4'h4 && int'(scenario[i][49:40]) == k)
        encoder.place(interval, int'(scenario[i][31:16]), int'(scenario[i][15:0]));
    end
  endfunction

  // The encoder rests at 00 through a core reset, so the count starts from 0
  // and every step of the acquisition is one that its triggers place.
  task automatic run_from_rest(int index);
    logic [31:0] data;
    int          base;
    web_mode = 8'h04;
    encoder.rest();
    core_cycles(24);
    web_mode = 8'h00;
    base = web_count;
    pulse_reset(1, 100.0);
    read_after_reset(CTRL, data);
    expect_read(POSITION, 32'd0, "POSITION after a core reset");
    write_weights(0, 1);
    configure(period, window);
    run_acquisition(index);
    web_mode = 8'h00;
    core_cycles(8);
    expect_read(POSITION, 32'(signed'(24'(web_count - base))),
                $sformatf("POSITION after acquisition %0d from rest", index));
    encoder.free();
    web_mode = 8'h40;
  endtask

  // CAMERA LATENCY
  // The fractions of a tag are ready 25 core cycles after its trigger, and the
  // first beat must reach the core 32 cycles after it. The beat is timed at the
  // port, before the camera FIFO, so the check errs on the safe side.
  localparam int FRACTION_WAIT = 32;

  realtime shortest_latency = 1.0e9;

  always @(posedge cam_valid) begin
    if (last_trigger_time >= 0.0) begin
      if ($realtime - last_trigger_time < FRACTION_WAIT * core_period)
        fail($sformatf("burst %0.1f ns after trigger %0d, less than %0d core cycles",
                       $realtime - last_trigger_time, trigger_index - 1, FRACTION_WAIT));
      if ($realtime - last_trigger_time < shortest_latency)
        shortest_latency = $realtime - last_trigger_time;
    end
  end

  // ACQUISITION
  longint start_accept_cycle;
  longint start_done_cycle;

  task automatic start_acquisition();
    while (ahb_locked) core_cycles(1);
    trigger_index = 0;
    last_trigger_time = -1.0;
    fork
      begin
        @(ahb_accepted);
        start_accept_cycle = core_cycle;
      end
    join_none
    ahb_write(CTRL, 32'd1);
    start_done_cycle = core_cycle;
  endtask

  // MINIMUM RUN LENGTH
  // An acquisition's filter entry follows its triggers: MIN_RUN before the
  // start and whether the bench writes it, one write in the burst of a given
  // trigger, and the runs that the model removes.
  typedef struct {
    bit          present;
    logic [12:0] at_start;
    bit          written;
    logic [12:0] during;
    bit          write_in_burst;
    int          write_trigger;
    longint      removed;
  } filter_t;

  localparam int WRITE_BEAT = 256;     // mid-line, well inside the runs open there
  localparam int CAM_RESET_BEAT = 100;

  longint      filter_base = 0;        // FILTER_COUNT after a preload
  bit          write_after_fabric_reset = 0;
  int          watchers = 0;

  function automatic filter_t filter_of(int index);
    logic [63:0] entry;
    filter_t     filter;
    entry = scenario[acquisition_entry[index] + 1 + int'(scenario[acquisition_entry[index]][47:32])];
    filter.present = entry[63:60] == 4'h3;
    filter.at_start = entry[59:47];
    filter.written = entry[46];
    filter.during = entry[45:33];
    filter.write_in_burst = entry[32];
    filter.write_trigger = int'(entry[31:24]);
    filter.removed = longint'(entry[23:0]);
    return filter;
  endfunction

  function automatic logic [31:0] saturated(longint count);
    return count > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(count);
  endfunction

  // Waits for beat number beat of the burst that trigger k starts
  task automatic wait_for_beat(int k, int beat);
    int bursts;
    while (trigger_index <= k)
      core_cycles(1);
    bursts = camera.bursts;
    while (camera.bursts == bursts)
      @(posedge clk_cam);
    while (camera.busy && camera.beat < beat)
      @(posedge clk_cam);
  endtask

  task automatic write_min_run_in_burst(filter_t filter);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    wait_for_beat(filter.write_trigger, WRITE_BEAT);
    if (write_after_fabric_reset) begin
      pulse_reset(4, 100.0);
      wait (!ahb_locked);
      ahb_transfer(1, MIN_RUN, 32'(filter.during), 3'd2, rdata, error, aborted, 1);
      if (error || aborted)
        fail($sformatf("MIN_RUN write in the first cycle after a fabric reset: %s",
                       aborted ? "aborted" : "ERROR"));
    end else begin
      ahb_write(MIN_RUN, 32'(filter.during));
    end
    expect_read(MIN_RUN, 32'(filter.during), "MIN_RUN written during a label line");
    watchers--;
  endtask

  task automatic camera_reset_in_burst(int k, filter_t filter);
    wait_for_beat(k, CAM_RESET_BEAT);
    #1.7;
    pulse_reset(2, 100.0);
    @(posedge clk_ahb);
    expect_read(MIN_RUN, 32'(filter.at_start), "MIN_RUN after a camera reset");
    expect_read(FILTER_COUNT, saturated(filter_base + filter.removed), "FILTER_COUNT after a camera reset");
    watchers--;
  endtask

  // FILTER_COUNT PRELOAD
  // The preload bench in tests/filter answers a request by a hierarchical
  // deposit into the counter, so that saturation is reached without 2^32
  // runs. Only its filter_preload test asks, and run alone that test fails.
  int          preload_requests = 0;
  int          preloads_done = 0;
  logic [31:0] preload_value;
  longint      preloads [$];           // one value an acquisition, -1 for none

  task automatic preload_filter_count(int index);
    if (index >= preloads.size() || preloads[index] < 0)
      return;
    preload_value = 32'(preloads[index]);
    preload_requests++;
    for (int i = 0; i < 100 && preloads_done != preload_requests; i++)
      core_cycles(1);
    if (preloads_done != preload_requests) begin
      fail("FILTER_COUNT preload not answered: this run needs the preload bench");
      finish();
    end
    filter_base = preloads[index];
    expect_read(FILTER_COUNT, preload_value, "FILTER_COUNT after its preload");
  endtask

  task automatic run_acquisition(int index);
    logic [63:0] header;
    int count;
    int expected_status;
    int flags;
    int lines;
    logic [31:0] data;
    longint deadline;
    filter_t filter;
    header = scenario[acquisition_entry[index]];
    count = int'(header[47:32]);
    expected_status = int'(header[31:24]);
    flags = int'(header[23:16]);
    lines = int'(header[15:0]);
    filter = filter_of(index);

    if (filter.present) begin
      if (filter.written)
        ahb_write(MIN_RUN, 32'(filter.at_start));
      expect_read(MIN_RUN, 32'(filter.at_start), "MIN_RUN before the start");
    end

    if (flags & BURST_WHILE_OFF) begin
      camera.schedule(0, 512, 0);
      core_cycles(20);
      while (!camera.idle()) core_cycles(1);
      core_cycles(50);
    end

    sink.begin_acquisition(index);
    scenario_acquisition = index;
    trigger_limit = count;
    start_acquisition();
    if (flags & STALE_AFTER_START)
      camera.schedule(3, 512, 0);
    if (start_done_cycle - start_accept_cycle > 60)
      fail($sformatf("CTRL write took %0d core cycles", start_done_cycle - start_accept_cycle));
    if (filter.present) begin
      expect_read(FILTER_COUNT, 32'd0, "FILTER_COUNT after the start");
      preload_filter_count(index);
      if (filter.write_in_burst) begin
        watchers++;
        fork
          write_min_run_in_burst(filter);
        join_none
      end
      for (int k = 0; k < count; k++)
        if (int'(scenario[acquisition_entry[index] + 1 + k][39:32]) == CAM_RESET) begin
          watchers++;
          fork
            camera_reset_in_burst(k, filter);
          join_none
        end
    end

    deadline = core_cycle + longint'(count + 2) * period;
    while (trigger_index < count && core_cycle < deadline)
      core_cycles(1);
    if (trigger_index == 0) begin
      fail($sformatf("acquisition %0d: no trigger", index));
    end else if (first_trigger_cycle < start_accept_cycle + period
                 || first_trigger_cycle > start_done_cycle + period + 2) begin
      fail($sformatf("first trigger %0d cycles after the CTRL write", first_trigger_cycle
                     - start_accept_cycle));
    end
    // Stop only once the last burst has started, because bursts that arrive
    // while acquisition is off are discarded.
    if (flags & STOP_BY_BENCH) begin
      core_cycles(int'(latency * 10.0 / core_period) + 100);
      ahb_write(CTRL, 32'd0);
    end
    if (!(flags & STOP_BY_BENCH) || index + 1 >= acquisition_count
        || !(scenario[acquisition_entry[index + 1]][16 + 3])) begin
      wait_after_acquisition();
      while (!camera.idle()) core_cycles(1);
      core_cycles(200);
    end

    if (trigger_index != count)
      fail($sformatf("acquisition %0d: %0d triggers, expected %0d", index, trigger_index, count));
    if (!(flags & STOP_BY_BENCH) || index + 1 >= acquisition_count
        || !(scenario[acquisition_entry[index + 1]][16 + 3])) begin
      expect_read(CTRL, 32'd0, "CTRL after the acquisition");
      expect_read(STATUS, 32'(expected_status), "STATUS after the acquisition");
      expect_read(LINE_COUNT, 32'(lines), "LINE_COUNT");
      expect_read(DROP_COUNT, 32'(sink.acquisition_dropped), "DROP_COUNT");
      wait (watchers == 0);
      if (filter.present) begin
        expect_read(FILTER_COUNT, saturated(filter_base + filter.removed), "FILTER_COUNT");
        expect_read(MIN_RUN, 32'(filter.write_in_burst ? filter.during : filter.at_start),
                    "MIN_RUN after the acquisition");
      end else begin
        expect_read(FILTER_COUNT, 32'd0, "FILTER_COUNT with MIN_RUN at 0");
      end
      sink.end_acquisition(lines);
    end else begin
      core_cycles(10);
      sink.end_acquisition(lines);
    end
    if (expected_status != 0) begin
      ahb_write(STATUS, 32'(expected_status));
      expect_read(STATUS, 32'd0, "STATUS after clearing");
    end
    scenario_acquisition = -1;
    filter_base = 0;
    web_mode = 8'h40;
  endtask

  // Ends when the model's last label line is closed, the camera has been idle
  // for 400 cycles and a trigger period has passed since the last trigger, so
  // a trigger after the stop would have been seen. With the 200 cycles after
  // it, this covers a short line's padding (one pair a cycle) after its last beat.
  task automatic wait_after_acquisition();
    longint limit;
    longint idle_since;
    int     last;
    last = sink.last_model_line();
    limit = core_cycle + period + window + 900;

    // The workload keeps the whole wait, because its cycle figure and the
    // activity behind the power figure come from this run.
    if (test == "workload") begin
      core_cycles(period + window + 900);
      return;
    end

    idle_since = -1;
    while (core_cycle < limit) begin
      if (!camera.idle())
        idle_since = -1;
      else if (idle_since < 0)
        idle_since = core_cycle;
      if (idle_since >= 0 && core_cycle >= idle_since + 400 && sink.last_line >= last
          && core_cycle >= last_trigger_cycle + period + 16)
        break;
      core_cycles(1);
    end
  endtask

  task automatic configure(int trigger_period, int tag_window);
    ahb_write(TRIG_PERIOD, 32'(trigger_period));
    ahb_write(CAM_WINDOW, 32'(tag_window));
  endtask

  // RESET HELPERS
  task automatic pulse_reset(int which, realtime width);
    if (which & 1) rst_core_n = 1'b0;
    if (which & 2) rst_cam_n = 1'b0;
    if (which & 4) rst_ahb_n = 1'b0;
    #(width);
    if (which & 1) rst_core_n = 1'b1;
    if (which & 2) rst_cam_n = 1'b1;
    if (which & 4) rst_ahb_n = 1'b1;
  endtask

  // A read in the first fabric cycle after a reset. ERROR is allowed until the
  // synchronizers have passed the release, so it is repeated until OKAY.
  task automatic read_after_reset(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    do begin
      ahb_transfer(0, address, '0, 3'd2, data, error, aborted);
      tries++;
    end while ((error || aborted) && tries < 20);
    if (error || aborted)
      fail($sformatf("read %04x still fails %0d transfers after a reset", address, tries));
  endtask

  task automatic check_reset_values();
    logic [31:0] data;
    read_after_reset(TRIG_PERIOD, data);
    expect_read(TRIG_PERIOD, 32'd1000, "TRIG_PERIOD after reset");
    expect_read(CAM_WINDOW, 32'd500, "CAM_WINDOW after reset");
    expect_read(CTRL, 32'd0, "CTRL after reset");
    expect_read(LINE_COUNT, 32'd0, "LINE_COUNT after reset");
    expect_read(DROP_COUNT, 32'd0, "DROP_COUNT after reset");
    expect_read(MIN_RUN, 32'd0, "MIN_RUN after reset");
    expect_read(FILTER_COUNT, 32'd0, "FILTER_COUNT after reset");
    for (int i = 0; i < 6; i++)
      expect_read(PARTITION + 16'(i * 4), 32'd0, "weight after reset");
    expect_read(COMMIT, 32'd0, "COMMIT after reset");
  endtask

  task automatic check_position();
    logic [31:0] data;
    web_mode = 8'h00;
    core_cycles(8);
    ahb_read(POSITION, data);
    if (data !== 32'(signed'(24'(web_count))))
      fail($sformatf("POSITION reads %08x, encoder count %0d", data, web_count));
  endtask

  // TESTS
  task automatic test_workload();
    longint begin_cycle;
    logic [31:0] data;
    bit done;
    int last_count;
    int switch_line;
    load_gains(0);
    check_gains(8);
    write_weights(0, 1);
    configure(period, window);
    stall = 2'd1;
    begin_cycle = core_cycle;
    done = 0;
    switch_line = (commit_trigger - 2) / 3;
    fork
      run_acquisition(0);
      begin
        last_count = 0;
        while (trigger_index < commit_trigger + 1)
          core_cycles(20);
        write_weights(1, 1);
        if (trigger_index != commit_trigger + 1)
          fail("weight commit took longer than a trigger period");
        sink.switch_line = switch_line;
        expect_read(COMMIT, 32'd1, "COMMIT pending before the next label line");
        while (trigger_index < commit_trigger + 6) begin
          ahb_read(STATUS, data);
          if (data != 0)
            fail($sformatf("STATUS %08x during acquisition", data));
          ahb_read(POSITION, data);
          if (int'(signed'(data[23:0]) - signed'(24'(web_count))) > 1
              || int'(signed'(data[23:0]) - signed'(24'(web_count))) < -1)
            fail($sformatf("POSITION %0d, encoder at %0d", signed'(data[23:0]), web_count));
          ahb_read(LINE_COUNT, data);
          if (int'(data) < last_count)
            fail("LINE_COUNT went down");
          last_count = int'(data);
          core_cycles(100);
        end
        expect_read(COMMIT, 32'd0, "COMMIT pending after the next label line");
        silent_shadows = 1;
        wait (silent_shadows == 2);
      end
    join
    $display("FIGURE lines_lost %0d", sink.lines_lost + sink.lines_with_drops);
    $display("FIGURE cycles %0d", core_cycle - begin_cycle);
    if (sink.lines_lost + sink.lines_with_drops != 0)
      fail($sformatf("%0d label lines lost", sink.lines_lost + sink.lines_with_drops));
    if (sink.lines_checked != 16)
      fail($sformatf("%0d label lines checked", sink.lines_checked));
  endtask

  task automatic test_framing();
    load_gains(0);
    write_weights(0, 1);
    configure(period, window);
    stall = 2'd1;
    for (int a = 0; a < acquisition_count; a++)
      if (a + 1 < acquisition_count
          && (scenario[acquisition_entry[a + 1]][23:16] & RESTART_IN_PAD)) begin
        restart_index = a;
        wait (restart_index < 0);
        a++;
      end else if (timing_of(a) != 0)
        run_timed_acquisition(a);
      else
        run_acquisition(a);
    if (sink.lines_lost != 0)
      fail($sformatf("%0d label lines lost", sink.lines_lost));
  endtask

  task automatic test_dma_stall();
    load_gains(0);
    write_weights(0, 1);
    configure(period, window);
    stall = 2'd0;
    run_acquisition(0);
    if (sink.acquisition_dropped == 0)
      fail("no runs refused with four dense slices");
    stall = 2'd2;
    fork
      run_acquisition(1);
      begin
        while (trigger_index < 15)
          core_cycles(10);
        core_cycles(50);
        stall = 2'd0;
      end
    join
    if (!sink.line_record_seen.exists(0) || !sink.line_record_seen.exists(1))
      fail("LINE record lost while two FIFO entries were kept for it");
    if (sink.line_record_seen.exists(2) || sink.line_record_seen.exists(3))
      fail("LINE record written into a full record FIFO");
    if (!sink.missed_field.exists(4) || sink.missed_field[4] != 2)
      fail("line 4 does not report the two missed line ends");
  endtask

  task automatic test_banks();
    load_gains(0);
    write_weights(0, 1);
    check_weights(0);
    configure(period, window);
    stall = 2'd0;
    run_acquisition(0);
    if (sink.lines_lost != 0)
      fail($sformatf("%0d label lines lost", sink.lines_lost));
    if (sink.lines_checked != 5)
      fail($sformatf("%0d label lines checked", sink.lines_checked));
  endtask

  task automatic test_web();
    load_gains(0);
    write_weights(0, 1);
    configure(period, window);
    fork
      run_acquisition(0);
      begin
        while (trigger_index < 11)
          core_cycles(10);
        check_position();
      end
    join
    check_position();
    for (int a = 1; a < acquisition_count; a++)
      run_from_rest(a);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] registers [9];
    logic [15:0] read_only [4];
    bit          error;
    bit          aborted;
    read_only = '{POSITION, LINE_COUNT, DROP_COUNT, FILTER_COUNT};
    check_reset_values();
    expect_read(STATUS, 32'd0, "STATUS after reset");
    check_position();
    web_mode = 8'h40;

    // read-back, each bit at 0 and at 1
    ahb_write(TRIG_PERIOD, 32'h2152_EDCB);
    expect_read(TRIG_PERIOD, 32'h0000_EDCB, "TRIG_PERIOD");
    ahb_write(CAM_WINDOW, 32'h0000_FEDC);
    expect_read(CAM_WINDOW, 32'h0000_FEDC, "CAM_WINDOW");
    ahb_write(TRIG_PERIOD, 32'hDEAD_1234);
    expect_read(TRIG_PERIOD, 32'h0000_1234, "TRIG_PERIOD");
    ahb_write(CAM_WINDOW, 32'hFFFF_0123);
    expect_read(CAM_WINDOW, 32'h0000_0123, "CAM_WINDOW");
    ahb_write(MIN_RUN, 32'hFFFF_FFFF);
    expect_read(MIN_RUN, 32'h0000_1FFF, "MIN_RUN");
    ahb_write(MIN_RUN, 32'h5555_4AAA);
    expect_read(MIN_RUN, 32'h0000_0AAA, "MIN_RUN");
    ahb_write(MIN_RUN, 32'hAAAA_B555);
    expect_read(MIN_RUN, 32'h0000_1555, "MIN_RUN");
    expect_read(TRIG_PERIOD, 32'h0000_1234, "TRIG_PERIOD after MIN_RUN writes");
    expect_read(CAM_WINDOW, 32'h0000_0123, "CAM_WINDOW after MIN_RUN writes");

    // read-only registers take writes and ignore them
    foreach (read_only[i])
      ahb_write(read_only[i], 32'hFFFF_FFFF);
    expect_read(FILTER_COUNT, 32'd0, "FILTER_COUNT after a write");
    expect_read(DROP_COUNT, 32'd0, "DROP_COUNT after a write");
    expect_read(LINE_COUNT, 32'd0, "LINE_COUNT after a write");
    expect_read(CTRL, 32'd0, "CTRL after writes to read-only registers");
    expect_read(STATUS, 32'd0, "STATUS after writes to read-only registers");
    expect_read(MIN_RUN, 32'h0000_1555, "MIN_RUN after writes to read-only registers");
    ahb_write(MIN_RUN, 32'd0);
    expect_read(MIN_RUN, 32'd0, "MIN_RUN cleared");
    ahb_write(PARTITION + 16'h0000, 32'h8001_7FFE);
    expect_read(PARTITION + 16'h0000, 32'h8001_7FFE, "WEIGHT_LO[1]");
    ahb_write(PARTITION + 16'h0004, 32'hFFFF_FFFF);
    expect_read(PARTITION + 16'h0004, 32'h0000_FFFF, "WEIGHT_HI[1]");
    ahb_write(PARTITION + 16'h0014, 32'h1234_5678);
    expect_read(PARTITION + 16'h0014, 32'h0000_5678, "WEIGHT_HI[3]");
    ahb_write(PARTITION + 16'h0020, 32'h0004_0001);
    expect_read(PARTITION + 16'h0020, 32'hFFFC_0001, "THRESHOLD[1]");
    ahb_write(PARTITION + 16'h0028, 32'hFFF3_FFFF);
    expect_read(PARTITION + 16'h0028, 32'h0003_FFFF, "THRESHOLD[3]");
    ahb_write(COMMIT, 32'd1);
    expect_read(COMMIT, 32'd1, "COMMIT pending");
    for (int s = 0; s < 4; s++) begin
      ahb_write(gain_address(s * 1024 + 517), 32'hFFFF_FFFF);
      expect_read(gain_address(s * 1024 + 517), 32'h3FFF_FFFF, $sformatf("GAIN[517] of slice %0d", s));
    end

    // sizes, alignment and unmapped addresses
    expect_error(1, TRIG_PERIOD, 3'd0);
    expect_error(0, TRIG_PERIOD, 3'd1);
    expect_error(1, TRIG_PERIOD, 3'd3);
    expect_error(1, 16'h000A, 3'd2);
    expect_error(0, 16'h0001, 3'd2);
    expect_error(1, 16'h4002, 3'd2);
    expect_read(TRIG_PERIOD, 32'h0000_1234, "TRIG_PERIOD after refused writes");
    begin
      logic [15:0] unmapped [23];
      unmapped = '{16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h003C,
                   16'h0040, 16'h0080, 16'h0100, 16'h0200, 16'h0400, 16'h0800, 16'h0FFC,
                   16'h1018, 16'h101C, 16'h102C, 16'h1034, 16'h1100, 16'h2000, 16'h3FFC,
                   16'h8000, 16'hFFFC};
      foreach (unmapped[i]) begin
        expect_error(1, unmapped[i], 3'd2);
        expect_error(0, unmapped[i], 3'd2);
      end
    end

    // incrementing burst, each beat a transfer of its own
    for (int i = 0; i < 4; i++) begin
      addresses.push_back(gain_address(2 * 1024 + 100 + i));
      values.push_back(32'h0101_0101 * (i + 1));
    end
    ahb_write_burst(addresses, values, 1);
    for (int i = 0; i < 4; i++)
      expect_read(addresses[i], values[i] & 32'h3FFF_FFFF, "GAIN after a burst");

    // every weight and threshold register, no field left at zero
    for (int i = 0; i < 9; i++) begin
      logic [31:0] pattern;
      pattern = 32'hC3A5_9617 ^ (32'h1111_1111 * (i + 1)) ^ 32'(i << 18);
      ahb_write(PARTITION + 16'((i < 6 ? i : i + 2) * 4), pattern);
      registers[i] = register_value(i, pattern);
    end
    for (int i = 0; i < 9; i++)
      expect_read(PARTITION + 16'((i < 6 ? i : i + 2) * 4), registers[i],
                  $sformatf("partition register %0d", i));
    for (int i = 0; i < 9; i++) begin
      ahb_write(PARTITION + 16'((i < 6 ? i : i + 2) * 4), ~registers[i]);
      expect_read(PARTITION + 16'((i < 6 ? i : i + 2) * 4), register_value(i, ~registers[i]),
                  $sformatf("partition register %0d inverted", i));
    end

    // fabric reset while the core still carries out a partition transfer
    for (int k = 0; k < 12; k++) begin
      logic [15:0] address;
      address = gain_address(k % 4 * 1024 + 600 + k);
      fork
        ahb_transfer(k % 3 != 2, address, 32'h0123_4567 + k, 3'd2, data, error, aborted);
        begin
          @(ahb_accepted);
          core_cycles(k / 2);
          #0.6;
          pulse_reset(4, 100.0);
        end
      join
      ahb_write(address, 32'h0765_4321 * (k + 1));
      expect_read(address, 32'h0765_4321 * (k + 1) & 32'h3FFF_FFFF,
                  "GAIN written after a fabric reset");
    end

    // A gain access waits while a short line is padded, one pair a cycle. A
    // fabric reset in that wait must leave the core ready for the next transfer.
    configure(period, window);
    free_running = 1;
    free_beats = 8;
    start_acquisition();
    for (int k = 0; k < 4; k++) begin
      @(posedge trig_line);
      core_cycles(150);
      fork
        ahb_transfer(k % 2, gain_address(k * 1024 + 700), 32'h0246_8ACE, 3'd2, data, error,
                     aborted);
        begin
          @(ahb_accepted);
          core_cycles(4 * k);
          #0.6;
          pulse_reset(4, 100.0);
        end
      join
      expect_read(STATUS, 32'd0, "STATUS after a fabric reset in a padded line");
    end
    ahb_write(CTRL, 32'd0);
    core_cycles(period + window);
    while (!camera.idle()) core_cycles(1);
    free_running = 0;
    free_beats = 512;

    // These checks run in a process of their own. Verilator inlines every task
    // that the main process calls, and its compile time grows fast with size.
    reads_after_writes = 1;
    wait (reads_after_writes == 2);

    // broadcast weights, seen in the labels of every slice
    load_gains(1);
    write_weights(0, 1);
    check_weights(0);
    configure(period, window);
    run_acquisition(0);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit error;
    bit aborted;
    load_gains(1);
    check_gains(8);
    configure(period, window);
    stall = 2'd1;

    // core reset over an AHB wait state, in mid-traffic
    for (int k = 0; k < 12; k++) begin
      free_running = 1;
      start_acquisition();
      core_cycles(100 + 37 * k);
      fork
        ahb_transfer(1, TRIG_PERIOD, 32'(2000 + k), 3'd2, data, error, aborted);
        begin
          @(ahb_accepted);
          core_cycles(k);
          #1.3;
          pulse_reset(1, 100.0);
        end
      join
      sink.ignore();
      @(posedge clk_ahb);
      read_after_reset(TRIG_PERIOD, data);
      if (data !== 32'd1000)
        fail($sformatf("TRIG_PERIOD %0d after a core reset", data));
      expect_read(CTRL, 32'd0, "CTRL after a core reset");
      configure(period, window);
    end
    check_gains(8);
    expect_read(PARTITION, 32'd0, "WEIGHT_LO[1] after a core reset");

    // core reset over a camera burst
    for (int p = 0; p < 10; p++) begin
      longint bursts;
      free_running = 1;
      bursts = camera.bursts;
      start_acquisition();
      while (camera.bursts <= bursts) @(posedge clk_cam);
      repeat (p < 5 ? p : 507 + p) @(posedge clk_cam);
      #0.9;
      pulse_reset(1, 100.0);
      sink.ignore();
      read_after_reset(STATUS, data);
      expect_read(STATUS, 32'd0, "STATUS after a core reset in a burst");
      expect_read(CTRL, 32'd0, "CTRL after a core reset in a burst");
      while (!camera.idle()) core_cycles(1);
      configure(period, window);
    end

    // camera reset over a camera burst
    for (int p = 0; p < 14; p++) begin
      longint bursts;
      int triggers;
      free_running = 1;
      bursts = camera.bursts;
      start_acquisition();
      while (camera.bursts <= bursts) @(posedge clk_cam);
      repeat (p < 7 ? p : 502 + p) @(posedge clk_cam);
      #1.7;
      pulse_reset(2, 100.0);
      @(posedge clk_cam);
      camera.schedule(1, 512, 0);
      wait_past_next_trigger();
      while (!camera.idle()) core_cycles(1);
      triggers = trigger_index;
      expect_read(CTRL, 32'd0, "CTRL after a camera reset");
      expect_read(STATUS, 32'd4, "STATUS after a camera reset");
      if (triggers != 1)
        fail($sformatf("%0d triggers after a camera reset in the first burst", triggers));
      ahb_write(STATUS, 32'd4);
      expect_read(STATUS, 32'd0, "STATUS after clearing CAM_RESET");
    end

    // fabric reset over an AHB wait state, acquisition running
    free_running = 1;
    start_acquisition();
    for (int k = 0; k < 16; k++) begin
      fork
        ahb_transfer(1, CAM_WINDOW, 32'(256 + k), 3'd2, data, error, aborted);
        begin
          @(ahb_accepted);
          core_cycles(k);
          #0.6;
          pulse_reset(4, 100.0);
        end
      join

      // Even k present the next write as the reset rises, odd k one edge later.
      // Both wait in the address phase and must complete with their effect.
      if (k % 2 == 0) begin
        wait (!ahb_locked);
        ahb_transfer(1, CAM_WINDOW, 32'(512 + k), 3'd2, data, error, aborted, 1);
      end else begin
        ahb_transfer(1, CAM_WINDOW, 32'(512 + k), 3'd2, data, error, aborted);
      end
      if (aborted)
        fail($sformatf("write CAM_WINDOW after fabric reset %0d aborted", k));
      else if (error)
        fail($sformatf("write CAM_WINDOW after fabric reset %0d, accepted at %0.1f ns: ERROR",
                       k, ahb_accept_time));
      expect_read(CAM_WINDOW, 32'(512 + k), "CAM_WINDOW written after a fabric reset");
      ahb_write(CAM_WINDOW, 32'(window));
      expect_read(CAM_WINDOW, 32'(window), "CAM_WINDOW after a fabric reset");
    end
    expect_read(STATUS, 32'd0, "STATUS after fabric resets");
    ahb_write(CTRL, 32'd0);
    core_cycles(period + window);
    while (!camera.idle()) core_cycles(1);
    free_running = 0;

    // all three at the minimum length, in mid-traffic
    free_running = 1;
    start_acquisition();
    core_cycles(300);
    fork
      ahb_transfer(0, POSITION, '0, 3'd2, data, error, aborted);
      begin
        @(ahb_accepted);
        #5.5;
        pulse_reset(7, 100.0);
      end
    join
    sink.ignore();
    check_reset_values();
    while (!camera.idle()) core_cycles(1);
    free_running = 0;

    // the gains survived, labels are right again
    check_gains(8);
    write_weights(0, 1);
    configure(period, window);
    run_acquisition(0);
    pulse_reset(1, 100.0);
    read_after_reset(CTRL, data);
    write_weights(0, 1);
    configure(period, window);
    run_acquisition(1);

    // partial set after a core reset, over shadows written just before it
    write_weights(2, 0);
    pulse_reset(1, 100.0);
    read_after_reset(CTRL, data);
    write_partial_weights(1);
    configure(period, window);
    run_acquisition(2);
  endtask

  // A trigger that the camera reset failed to stop comes one period after the
  // last one, and its pulse lasts 16 cycles.
  task automatic wait_past_next_trigger();
    while (core_cycle < last_trigger_cycle + period + 16)
      core_cycles(1);
  endtask

  // Only the nonzero words are written, so the other shadows must keep their
  // reset value of 0 in every slice. Reads come from slice 0 alone, and the
  // labels of the next acquisition check the other three.
  task automatic write_partial_weights(int set);
    for (int i = 0; i < 9; i++)
      if (weights[set * 9 + i] != 0)
        ahb_write(PARTITION + 16'((i < 6 ? i : i + 2) * 4), weights[set * 9 + i]);
    check_weights(set);
    ahb_write(COMMIT, 32'd1);
  endtask

  // READS AFTER WRITES

  task automatic check_reads_after_writes();
    logic [31:0] data;
    logic [31:0] registers [9];

    // reads in the data phase right after a write, to the same register and to another
    web_mode = 8'h00;
    core_cycles(8);
    ahb_read(POSITION, data);
    configure(period, window);
    begin
      logic [15:0] writes [$];
      logic [31:0] wdata [$];
      logic [15:0] reads [$];
      logic [31:0] expected [$];
      writes = '{TRIG_PERIOD, CAM_WINDOW, MIN_RUN, MIN_RUN, TRIG_PERIOD, CAM_WINDOW, CTRL, STATUS,
                 POSITION, LINE_COUNT, DROP_COUNT, FILTER_COUNT, FILTER_COUNT, CAM_WINDOW};
      wdata = '{32'h5A5A_C3E1, 32'hA5A5_3C1E, 32'hFFFF_E5A3, 32'h0000_1A5C, 32'h0000_3C1F,
                32'h0000_C3E0, 32'd0, 32'd7, '1, '1, '1, '1, '1, 32'd0};
      reads = '{TRIG_PERIOD, CAM_WINDOW, MIN_RUN, TRIG_PERIOD, CAM_WINDOW, MIN_RUN, CTRL, STATUS,
                POSITION, LINE_COUNT, DROP_COUNT, FILTER_COUNT, CAM_WINDOW, POSITION};
      expected = '{32'h0000_C3E1, 32'h0000_3C1E, 32'h0000_05A3, 32'h0000_C3E1, 32'h0000_3C1E,
                   32'h0000_1A5C, 32'd0, 32'd0, data, 32'd0, 32'd0, 32'd0, 32'h0000_C3E0, data};

      // every partition register, then each written and the next one read
      for (int i = 0; i < 9; i++) begin
        registers[i] = 32'h9E37_79B9 * (i + 3);
        writes.push_back(PARTITION + 16'((i < 6 ? i : i + 2) * 4));
        wdata.push_back(registers[i]);
        reads.push_back(writes[$]);
        expected.push_back(register_value(i, registers[i]));
      end
      for (int i = 0; i < 9; i++) begin
        int next;
        next = (i + 1) % 9;
        writes.push_back(PARTITION + 16'((i < 6 ? i : i + 2) * 4));
        wdata.push_back(~registers[i]);
        reads.push_back(PARTITION + 16'((next < 6 ? next : next + 2) * 4));
        expected.push_back(register_value(next, next == 0 ? ~registers[0] : registers[next]));
      end
      writes.push_back(COMMIT);
      wdata.push_back(32'd1);
      reads.push_back(COMMIT);
      expected.push_back(32'd1);

      // a gain in each slice, then each written and the next slice's read
      for (int s = 0; s < 4; s++) begin
        writes.push_back(gain_address(s * 1024 + 300 + s));
        wdata.push_back(32'hC000_0000 | 32'h0101_0101 << s);
        reads.push_back(writes[$]);
        expected.push_back(32'h0101_0101 << s);
      end
      for (int s = 0; s < 4; s++) begin
        writes.push_back(gain_address(s * 1024 + 300 + s));
        wdata.push_back(32'h1234_5678 ^ 32'(s));
        reads.push_back(gain_address((s + 1) % 4 * 1024 + 300 + (s + 1) % 4));
        expected.push_back(s == 3 ? 32'h1234_5678 : 32'h0101_0101 << (s + 1));
      end
      writes.push_back(TRIG_PERIOD);
      wdata.push_back(32'h0000_0040);
      reads.push_back(gain_address(1024 + 301));
      expected.push_back(32'h1234_5679);
      writes.push_back(gain_address(1024 + 301));
      wdata.push_back(32'd0);
      reads.push_back(TRIG_PERIOD);
      expected.push_back(32'h0000_0040);

      foreach (writes[i])
        check_write_read(writes[i], wdata[i], reads[i], expected[i], "read after a write");
    end

    // refused transfers, each with a read in the second cycle of its ERROR response
    begin
      logic [15:0] refused [4];
      logic [2:0]  sizes [4];
      bit          write_error;
      bit          read_error;
      refused = '{TRIG_PERIOD, 16'h0024, 16'h100A, 16'h1018};
      sizes = '{3'd1, 3'd2, 3'd2, 3'd2};
      foreach (refused[i]) begin
        ahb_write_read(refused[i], 32'hFFFF_FFFF, sizes[i], i % 2 ? TRIG_PERIOD : MIN_RUN,
                       write_error, data, read_error);
        if (!write_error)
          fail($sformatf("write %04x size %0d gives OKAY, expected ERROR", refused[i], sizes[i]));
        if (read_error || data !== (i % 2 ? 32'h0000_0040 : 32'h0000_1A5C))
          fail($sformatf("read %04x after a refused write gives %08x%s",
                         i % 2 ? TRIG_PERIOD : MIN_RUN, data, read_error ? ", ERROR" : ""));
      end
    end
    check_write_read(MIN_RUN, 32'd0, MIN_RUN, 32'd0, "MIN_RUN cleared");

    // CTRL, and STATUS cleared with a set bit, the set bit cleared last
    configure(period, window);
    check_write_read(CTRL, 32'd1, CTRL, 32'd1, "CTRL");
    check_write_read(CTRL, 32'd0, CTRL, 32'd0, "CTRL");
    free_running = 1;
    start_acquisition();
    core_cycles(100);
    pulse_reset(2, 100.0);
    core_cycles(10);
    free_running = 0;
    check_write_read(STATUS, 32'd3, STATUS, 32'd4, "STATUS");
    check_write_read(STATUS, 32'd4, STATUS, 32'd0, "STATUS");
    expect_read(CTRL, 32'd0, "CTRL after a camera reset");
    web_mode = 8'h40;
  endtask

  initial begin
    wait (reads_after_writes == 1);
    check_reads_after_writes();
    reads_after_writes = 2;
  end

  // Shadows written without a COMMIT never reach the labels. This set would
  // leave every pixel background, and the label lines that follow must keep
  // the committed one.
  task automatic write_silent_shadows();
    for (int i = 0; i < 9; i++)
      ahb_write(PARTITION + 16'((i < 6 ? i : i + 2) * 4), i < 6 ? 32'd0 : 32'h0003_FFFF);
    expect_read(COMMIT, 32'd0, "COMMIT after shadow writes alone");
  endtask

  initial begin
    wait (silent_shadows == 1);
    write_silent_shadows();
    silent_shadows = 2;
  end

  // RESTART DURING PADDING
  // The acquisition at index ends with a FIFO overflow behind a short line,
  // and the next one starts while that line is still padded. The overflowed
  // burst has lost its last beat, so only the first beat of the next burst
  // ends its line. Both run at the period of the timing entry.
  int restart_index = -1;

  initial forever begin
    wait (restart_index >= 0);
    restart_in_padding(restart_index);
    restart_index = -1;
  end

  // An acquisition's own TRIG_PERIOD and CAM_WINDOW follow its triggers and filter entry
  function automatic logic [63:0] timing_of(int index);
    int after;
    after = acquisition_entry[index] + 1 + int'(scenario[acquisition_entry[index]][47:32]);
    for (int i = after; i < after + 2; i++)
      if (scenario[i][63:60] == 4'h5)
        return scenario[i];
    return '0;
  endfunction

  task automatic run_timed_acquisition(int index);
    int saved_period;
    int saved_window;
    saved_period = period;
    saved_window = window;
    period = int'(timing_of(index)[47:32]);
    window = int'(timing_of(index)[31:16]);
    configure(period, window);
    run_acquisition(index);
    period = saved_period;
    window = saved_window;
    configure(period, window);
  endtask

  task automatic restart_in_padding(int index);
    logic [63:0] header;
    logic [63:0] timing;
    logic [31:0] data;
    int          count;
    int          status;
    int          tries;
    int          saved_period;
    int          saved_window;
    longint      deadline;
    timing = timing_of(index + 1);
    if (timing[63:60] != 4'h5) begin
      fail($sformatf("acquisition %0d has no timing entry", index + 1));
      return;
    end
    saved_period = period;
    saved_window = window;
    period = int'(timing[47:32]);
    window = int'(timing[31:16]);
    early_lead = int'(timing[15:0]);
    configure(period, window);

    // overflow behind the short line
    header = scenario[acquisition_entry[index]];
    count = int'(header[47:32]);
    status = int'(header[31:24]);
    sink.begin_acquisition(index);
    scenario_acquisition = index;
    trigger_limit = count;
    start_acquisition();
    while (trigger_index < count)
      core_cycles(1);
    core_cycles(int'(latency * 10.0 / core_period) + 30);
    tries = 0;
    do begin
      ahb_read(CTRL, data);
      tries++;
    end while (data[0] && tries < 10);
    if (data[0])
      fail($sformatf("acquisition %0d: CTRL.ACQ still set after an overflow", index));
    sink.end_acquisition(0);

    // restart in the padding
    header = scenario[acquisition_entry[index + 1]];
    count = int'(header[47:32]);
    status |= int'(header[31:24]);
    sink.begin_acquisition(index + 1);
    scenario_acquisition = index + 1;
    trigger_limit = count;
    start_acquisition();
    if (sink.verbose)
      $display("[%0t] restart %0d core cycles after the last trigger", $time,
               start_done_cycle - last_trigger_cycle);
    deadline = core_cycle + longint'(count + 2) * period;
    while (trigger_index < count && core_cycle < deadline)
      core_cycles(1);
    core_cycles(period + window + 900);
    while (!camera.idle()) core_cycles(1);
    core_cycles(200);
    if (trigger_index != count)
      fail($sformatf("acquisition %0d: %0d triggers, expected %0d", index + 1, trigger_index,
                     count));
    expect_read(CTRL, 32'd0, "CTRL after a restart in the padding");
    expect_read(STATUS, 32'(status), "STATUS after a restart in the padding");
    expect_read(LINE_COUNT, 32'd0, "LINE_COUNT after a restart in the padding");
    sink.end_acquisition(0);
    ahb_write(STATUS, 32'(status));
    expect_read(STATUS, 32'd0, "STATUS after clearing");
    scenario_acquisition = -1;
    period = saved_period;
    window = saved_window;
    configure(period, window);
  endtask

  // MINIMUM RUN LENGTH TESTS
  function automatic int scenario_lines();
    int total;
    total = 0;
    for (int a = 0; a < acquisition_count; a++)
      total += int'(scenario[acquisition_entry[a]][15:0]);
    return total;
  endfunction

  // For a process beside run_acquisition, which sets the trigger index to 0 at the start
  task automatic wait_for_start(int index);
    wait (scenario_acquisition == index);
    wait (trigger_index == 0);
  endtask

  // Starting acquisition clears FILTER_COUNT, a write of 1 while it runs must not
  task automatic rewrite_ctrl(int index, int after_trigger);
    logic [31:0] data;
    wait_for_start(index);
    while (trigger_index <= after_trigger)
      core_cycles(10);
    ahb_read(FILTER_COUNT, data);
    if (data == 0)
      fail("FILTER_COUNT still 0 after the first label line");
    ahb_write(CTRL, 32'd1);
    expect_read(CTRL, 32'd1, "CTRL after a write of 1 during acquisition");
    ahb_read(FILTER_COUNT, data);
    if (data == 0)
      fail("FILTER_COUNT cleared by a write of 1 during acquisition");
  endtask

  task automatic test_filter();
    load_gains(0);
    write_weights(0, 1);
    configure(period, window);
    stall = 2'd1;
    for (int a = 0; a < acquisition_count; a++) begin
      if (a == 2) begin
        fork
          run_acquisition(a);
          rewrite_ctrl(a, 5);
        join
      end else begin
        run_acquisition(a);
      end
    end
    if (sink.lines_lost != 0)
      fail($sformatf("%0d label lines lost", sink.lines_lost));
    if (sink.lines_checked != scenario_lines())
      fail($sformatf("%0d of %0d label lines checked", sink.lines_checked, scenario_lines()));
  endtask

  task automatic test_filter_stall();
    int missed;
    load_gains(0);
    write_weights(0, 1);
    configure(period, window);

    // queues overflow with a ready sink
    stall = 2'd0;
    run_acquisition(0);
    if (sink.acquisition_dropped == 0)
      fail("no runs refused by the run queues");

    // the record FIFO fills while the sink holds rec_tready low
    missed = sink.lines_missed;
    stall = 2'd2;
    fork
      run_acquisition(1);
      begin
        wait_for_start(1);
        while (trigger_index < 14)
          core_cycles(10);
        core_cycles(50);
        stall = 2'd0;
      end
    join
    if (sink.acquisition_dropped == 0)
      fail("no runs refused with the record FIFO full");
    if (sink.lines_missed == missed)
      fail("the record FIFO never refused a LINE record");

    // every run removed, none refused
    for (int a = 2; a < acquisition_count; a++)
      run_acquisition(a);
    if (sink.lines_checked != scenario_lines())
      fail($sformatf("%0d of %0d label lines checked", sink.lines_checked, scenario_lines()));
  endtask

  // A core reset in the last burst of a short acquisition. The label lines
  // are complete by then, so FILTER_COUNT is checked in full before the reset.
  task automatic core_reset_in_acquisition(int index, bit filter_count_first);
    logic [63:0] header;
    logic [31:0] data;
    filter_t     filter;
    int          count;
    int          lines;
    header = scenario[acquisition_entry[index]];
    count = int'(header[47:32]);
    lines = int'(header[15:0]);
    filter = filter_of(index);
    ahb_write(MIN_RUN, 32'(filter.at_start));
    sink.begin_acquisition(index);
    scenario_acquisition = index;
    trigger_limit = count;
    start_acquisition();
    expect_read(FILTER_COUNT, 32'd0, "FILTER_COUNT after the start");
    wait_for_beat(count - 1, 200);
    expect_read(FILTER_COUNT, saturated(filter.removed), "FILTER_COUNT before a core reset");
    expect_read(LINE_COUNT, 32'(lines), "LINE_COUNT before a core reset");
    expect_read(DROP_COUNT, 32'(sink.acquisition_dropped), "DROP_COUNT before a core reset");
    sink.end_acquisition(lines);
    #0.9;
    pulse_reset(1, 100.0);
    sink.ignore();
    @(posedge clk_ahb);
    if (filter_count_first) begin
      read_after_reset(FILTER_COUNT, data);
      if (data !== 32'd0)
        fail($sformatf("FILTER_COUNT %0d after a core reset", data));
      expect_read(MIN_RUN, 32'd0, "MIN_RUN after a core reset");
    end else begin
      read_after_reset(MIN_RUN, data);
      if (data !== 32'd0)
        fail($sformatf("MIN_RUN %0d after a core reset", data));
      expect_read(FILTER_COUNT, 32'd0, "FILTER_COUNT after a core reset");
    end
    while (!camera.idle())
      core_cycles(1);
    core_cycles(100);
    scenario_acquisition = -1;
    write_weights(0, 1);
    configure(period, window);
  endtask

  // A fabric reset in the second label line, then reads in the first cycle after it
  task automatic fabric_reset_in_line(int index, int k, logic [12:0] min_run);
    logic [31:0] earlier;
    logic [31:0] data;
    bit error;
    bit aborted;
    wait_for_start(index);
    wait_for_beat(k, 200);
    ahb_read(FILTER_COUNT, earlier);
    if (earlier == 0)
      fail("FILTER_COUNT still 0 after the first label line");
    pulse_reset(4, 100.0);
    wait (!ahb_locked);
    ahb_transfer(0, FILTER_COUNT, '0, 3'd2, data, error, aborted, 1);
    if (error || aborted)
      fail("FILTER_COUNT read in the first cycle after a fabric reset fails");
    else if (data < earlier)
      fail($sformatf("FILTER_COUNT %0d after a fabric reset, %0d before it", data, earlier));
    expect_read(MIN_RUN, 32'(min_run), "MIN_RUN after a fabric reset");
  endtask

  task automatic test_filter_resets();
    load_gains(0);
    write_weights(0, 1);
    configure(period, window);
    stall = 2'd1;
    core_reset_in_acquisition(0, 0);
    run_acquisition(1);
    run_acquisition(2);
    write_after_fabric_reset = 1;
    fork
      run_acquisition(3);
      fabric_reset_in_line(3, 7, filter_of(3).at_start);
    join
    write_after_fabric_reset = 0;
    core_reset_in_acquisition(4, 1);
    if (sink.lines_lost != 0)
      fail($sformatf("%0d label lines lost", sink.lines_lost));
    if (sink.lines_checked != scenario_lines())
      fail($sformatf("%0d of %0d label lines checked", sink.lines_checked, scenario_lines()));
  endtask

  // Preloads: a plain sum, the top reached exactly, passed by one, already at
  // the top, and none, where the start clears a saturated count.
  task automatic test_filter_preload();
    longint removed;
    load_gains(0);
    write_weights(0, 1);
    configure(period, window);
    stall = 2'd1;
    removed = filter_of(1).removed;
    preloads = '{64'hFFFF_FF00, 64'hFFFF_FFFF - removed, 64'hFFFF_FFFF - removed + 1, 64'hFFFF_FFFF, -1};
    for (int a = 0; a < acquisition_count; a++)
      run_acquisition(a);
    if (preloads_done != 4)
      fail($sformatf("%0d of 4 preloads made", preloads_done));
  endtask

  // LONG ACQUISITION
  // Once a LINE record is out, the counters hold all of its line and none of
  // the next label line, whose labels start about two trigger periods later.
  bit          follow_counts = 0;
  int          counts_checked = 0;
  logic [63:0] counts [4096];

  task automatic check_counts(int line);
    longint removed;
    removed = 0;
    for (int i = 0; i < 4096 && counts[i] !== '1; i++)
      if (int'(counts[i][63:56]) == scenario_acquisition && int'(counts[i][55:40]) <= line)
        removed += longint'(counts[i][23:0]);
    expect_read(LINE_COUNT, 32'(sink.model_lines(-1, line)), $sformatf("LINE_COUNT after line %0d", line));
    expect_read(DROP_COUNT, 32'(sink.acquisition_dropped), $sformatf("DROP_COUNT after line %0d", line));
    expect_read(FILTER_COUNT, saturated(removed), $sformatf("FILTER_COUNT after line %0d", line));
    counts_checked++;
  endtask

  initial begin
    wait (long_state == 1);
    test_long();
    long_state = 2;
  end

  initial forever begin
    @(sink.line_taken);
    if (follow_counts && scenario_acquisition >= 0)
      check_counts(sink.last_line);
  end

  task automatic test_long();
    foreach (counts[i])
      counts[i] = '1;
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[0] === '1) begin
      fail({"no counts.hex in ", folder});
      finish();
    end
    load_gains(0);
    write_weights(0, 1);
    configure(period, window);
    stall = 2'd0;
    follow_counts = 1;
    for (int a = 0; a < acquisition_count; a++)
      run_acquisition(a);
    follow_counts = 0;
    if (sink.lines_lost != 0)
      fail($sformatf("%0d label lines lost", sink.lines_lost));
    if (sink.lines_checked != scenario_lines())
      fail($sformatf("%0d of %0d label lines checked", sink.lines_checked, scenario_lines()));
    if (counts_checked != scenario_lines())
      fail($sformatf("counters read after %0d of %0d label lines", counts_checked, scenario_lines()));
  endtask

  // RESTARTS
  // An acquisition's restart entry follows its triggers. It gives how the next
  // acquisition is started, the trigger and beat of the stop, and LINE_COUNT
  // once the line under way is out (or before the start) and at the end.
  localparam int RESTART_BY_CTRL = 0;
  localparam int RESTART_BY_CAM_RESET = 1;
  localparam int RESTART_AFTER_HELD = 2;

  int restart_state = 0;  // 1 starts test_restart, which sets 2

  function automatic logic [63:0] restart_of(int index);
    int following;
    following = acquisition_entry[index] + 1 + int'(scenario[acquisition_entry[index]][47:32]);
    return scenario[following][63:60] == 4'h6 ? scenario[following] : '0;
  endfunction

  task automatic stop_after_last_burst(int count);
    longint deadline;
    deadline = core_cycle + longint'(count + 2) * period;
    while (trigger_index < count && core_cycle < deadline)
      core_cycles(1);
    if (trigger_index != count)
      fail($sformatf("acquisition %0d: %0d triggers, expected %0d", scenario_acquisition,
                     trigger_index, count));
    core_cycles(int'(latency * 10.0 / core_period) + 100);
    ahb_write(CTRL, 32'd0);
  endtask

  task automatic start_next(int index);
    scenario_acquisition = index;
    trigger_limit = int'(scenario[acquisition_entry[index]][47:32]);
    start_acquisition();
  endtask

  // The first acquisition of the pair at index is stopped and the second one
  // started, and the first LINE record after the start must count every run
  // refused and every line end missed since the last LINE record.
  task automatic restart_pair(int index);
    logic [63:0] entry;
    logic [63:0] header;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int          how;
    int          count;
    int          lines;
    int          status;
    int          missed;
    int          last;
    longint      carried;
    longint      drop_base;
    longint      deadline;
    entry = restart_of(index);
    how = int'(entry[59:56]);
    count = int'(scenario[acquisition_entry[index]][47:32]);
    lines = int'(scenario[acquisition_entry[index]][15:0]);
    stall = how == RESTART_AFTER_HELD ? 2'd2 : 2'd0;
    sink.begin_acquisition(index);
    start_next(index);

    if (how == RESTART_AFTER_HELD) begin
      // line ends find the record FIFO full, then two LINE records drain
      stop_after_last_burst(count);
      while (!camera.idle()) core_cycles(1);
      core_cycles(200);
      expect_read(CTRL, 32'd0, "CTRL after a stop with rec_tready low");
      expect_read(LINE_COUNT, 32'(entry[31:16]), "LINE_COUNT with rec_tready low");
      stall = 2'd0;
      core_cycles(700);
      sink.open_lines(missed, carried);
      if (missed == 0)
        fail($sformatf("acquisition %0d: no line end found the record FIFO full", index));
      expect_read(DROP_COUNT, 32'(sink.acquisition_dropped + carried), "DROP_COUNT before the restart");
      sink.carry_to(index + 1);
      start_next(index + 1);
      drop_base = -carried;
    end else begin
      // stop in the burst of the last label line, start 20 cycles later
      wait_for_beat(int'(entry[55:44]), int'(entry[43:32]));
      ahb_read(DROP_COUNT, drops_before);
      if (drops_before == 0)
        fail($sformatf("acquisition %0d: no run refused before the stop", index));
      if (how == RESTART_BY_CTRL) begin
        ahb_write(CTRL, 32'd0);
      end else begin
        #1.7;
        rst_cam_n = 1'b0;
        @(posedge clk_cam);
        camera.cut();
        #100.0;
        rst_cam_n = 1'b1;
      end
      core_cycles(20);
      start_next(index + 1);
      last = sink.last_model_line();
      deadline = core_cycle + 2 * period;
      while (sink.last_line < last && core_cycle < deadline)
        core_cycles(1);
      if (sink.last_line < last)
        fail($sformatf("acquisition %0d: no LINE record for line %0d after the restart", index, last));
      ahb_read(DROP_COUNT, drops_after);
      expect_read(LINE_COUNT, 32'(entry[31:16]), "LINE_COUNT once the line under way is out");
      if (longint'(drops_before) + longint'(drops_after) > sink.acquisition_dropped)
        fail($sformatf("DROP_COUNT %0d before the stop and %0d after the start, but line %0d counts %0d dropped",
                       drops_before, drops_after, last, sink.acquisition_dropped));
      sink.end_acquisition(lines);
      sink.begin_acquisition(index + 1);
      drop_base = longint'(drops_after);
    end

    // the second acquisition
    header = scenario[acquisition_entry[index + 1]];
    status = int'(header[31:24]);
    stop_after_last_burst(int'(header[47:32]));
    wait_after_acquisition();
    while (!camera.idle()) core_cycles(1);
    core_cycles(200);
    expect_read(CTRL, 32'd0, "CTRL after a restarted acquisition");
    expect_read(STATUS, 32'(status), "STATUS after a restarted acquisition");
    expect_read(LINE_COUNT, 32'(entry[15:0]), "LINE_COUNT after a restarted acquisition");
    // Below 0 where the LINE records miss runs refused before the start
    ahb_read(DROP_COUNT, drops_after);
    if (longint'(drops_after) != drop_base + sink.acquisition_dropped)
      fail($sformatf("DROP_COUNT reads %0d after a restarted acquisition, expected %0d", drops_after,
                     drop_base + sink.acquisition_dropped));
    expect_read(FILTER_COUNT, 32'd0, "FILTER_COUNT with MIN_RUN at 0");
    sink.end_acquisition(int'(header[15:0]));
    if (status != 0) begin
      ahb_write(STATUS, 32'(status));
      expect_read(STATUS, 32'd0, "STATUS after clearing");
    end
    scenario_acquisition = -1;
  endtask

  task automatic test_restart();
    load_gains(0);
    write_weights(0, 1);
    configure(period, window);
    ahb_write(MIN_RUN, 32'd0);
    for (int a = 0; a + 1 < acquisition_count; a += 2)
      if (restart_of(a) == 0)
        fail($sformatf("acquisition %0d has no restart entry", a));
      else
        restart_pair(a);
    stall = 2'd0;
  endtask

  initial begin
    wait (restart_state == 1);
    test_restart();
    restart_state = 2;
  end

  // CORE RESET DURING A READ
  // The reset falls at a phase after the read's address phase. The read may
  // end with ERROR, or OKAY with the register's value from before the reset
  // or after it.
  localparam int READ_GAIN_COLUMN = 1024 + 517;

  int read_reset_state = 0;  // the same for test_read_reset

  task automatic read_under_reset(input logic [15:0] address, input logic [31:0] value,
                                  input logic [31:0] reset_value, input realtime phase,
                                  inout int okay_reads);
    logic [31:0] data;
    bit error;
    bit aborted;
    realtime ended;
    ahb_write(address, value);
    fork
      begin
        ahb_transfer(0, address, '0, 3'd2, data, error, aborted);
        ended = $realtime;
      end
      begin
        @(ahb_accepted);
        #(phase - 1.0);
        pulse_reset(1, 100.0);
      end
    join
    if (sink.verbose)
      $display("[%0t] read %04x, core reset %0.1f ns after its address phase: %s %08x %0.1f ns after the reset",
               $time, address, phase, error ? "ERROR" : "OKAY", data, ended - core_reset_fall);
    if (aborted) begin
      fail($sformatf("read %04x with a core reset %0.1f ns after its address phase: aborted",
                     address, phase));
    end else if (!error) begin
      okay_reads++;
      if (data !== value && data !== reset_value)
        fail($sformatf("read %04x with a core reset %0.1f ns after its address phase: OKAY with %08x, expected %08x%s",
                       address, phase, data, value,
                       value == reset_value ? "" : $sformatf(" or %08x", reset_value)));
    end
    read_after_reset(address, data);
    if (data !== reset_value)
      fail($sformatf("%04x reads %08x after a core reset, expected %08x", address, data, reset_value));
  endtask

  task automatic test_read_reset();
    int okay_reads;
    int reads;
    okay_reads = 0;
    reads = 82;
    // Every fall comes 1.3 ns or more after a fabric edge. ahb_transfer times
    // a response 1 ns after its edge, so an OKAY after a fall closer to the
    // edge can take more than the 60 ns that it allows.
    for (int i = 0; i <= 40; i++)
      read_under_reset(TRIG_PERIOD, 32'd777, 32'd1000, 31.3 + 2.5 * i, okay_reads);
    for (int i = 0; i <= 40; i++)
      read_under_reset(gain_address(READ_GAIN_COLUMN), 32'h3EB5_B77D, 32'h3EB5_B77D, 91.3 + 2.5 * i,
                       okay_reads);
    $display("%0d of %0d reads under a core reset ended OKAY", okay_reads, reads);
    if (okay_reads == 0 || okay_reads == reads)
      fail("reads under a core reset all end alike");
    ahb_write(gain_address(READ_GAIN_COLUMN), gains[READ_GAIN_COLUMN]);
    write_weights(0, 1);
    configure(period, window);
  endtask

  initial begin
    wait (read_reset_state == 1);
    test_read_reset();
    read_reset_state = 2;
  end

  // TESTS SHARING A RUN
  // A run may name several tests joined by '+'. They share the reset and the
  // full gain table, which takes 4096 transfers (about 0.75 ms) in every run
  // that loads it. A test that expects the reset values, the encoder count of
  // POSITION or MIN_RUN at 0 must come before any test that leaves them changed.
  string   following [$];
  realtime test_start = 0.0;

  function automatic void split_tests(string list, output string first, output string rest [$]);
    int start;
    start = 0;
    rest.delete();
    first = list;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == "+") begin
        if (start == 0)
          first = list.substr(0, i - 1);
        else
          rest.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Tests that check reset values or stand alone for another reason come first
  task automatic next_test(string name);
    test = name;
    if (test == "workload" || test == "ahb" || test == "resets" || test == "filter_preload") begin
      fail({"test ", test, " cannot follow another in one run"});
      finish();
    end
    test_start = $realtime;
    acquisition_count = 0;
    load_vectors();
    sink.restart();
    stall = 2'd0;
    web_mode = 8'h40;
    core_cycles(20);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    split_tests(test, test, following);
    load_vectors();
    #100.0;
    rst_core_n = 1'b1;
    rst_cam_n = 1'b1;
    rst_ahb_n = 1'b1;

    // Apply the resets a second time. The partition reset is made on the core
    // clock, and from a random start it can be low from time 0 with no falling
    // edge, which a two-state simulator needs to clear the partition's flops.
    #50.0;
    pulse_reset(7, 100.0);
    @(posedge clk_ahb);
    if (test != "resets")
      core_cycles(20);
    for (int t = 0; t <= following.size(); t++) begin
      if (t > 0)
        next_test(following[t - 1]);
      case (test)
        "workload": test_workload();
        "framing": test_framing();
        "dma_stall": test_dma_stall();
        "web": test_web();
        "banks": test_banks();
        "ahb": test_ahb();
        "filter": test_filter();
        "filter_stall": test_filter_stall();
        "filter_resets": test_filter_resets();
        "filter_preload": test_filter_preload();
        "long": begin
          long_state = 1;
          wait (long_state == 2);
        end
        "restart": begin
          restart_state = 1;
          wait (restart_state == 2);
        end
        "read_reset": begin
          read_reset_state = 1;
          wait (read_reset_state == 2);
        end
        "resets": begin
          check_reset_values();
          test_resets();
        end
        default: fail({"unknown test ", test});
      endcase
    end
    core_cycles(100);
    finish();
  end

  // WATCHDOG
  // Every test of a run has 4 ms from its own start, the long test 8 ms
  initial forever begin
    #100us;
    if ($realtime - test_start > (test == "long" ? 8.0e6 : 4.0e6)) begin
      fail("watchdog");
      finish();
    end
  end

endmodule
