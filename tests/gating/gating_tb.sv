`timescale 1ns / 1ps

// Partition clock gates through a core reset in the middle of a line.
module fdc_top_gating_tb;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] TRIG_PERIOD = 16'h0008;
  localparam logic [15:0] CAM_WINDOW = 16'h000C;
  localparam logic [15:0] PARTITION = 16'h1000;
  localparam logic [15:0] COMMIT = 16'h1030;
  localparam logic [15:0] GAINS = 16'h4000;
  localparam int BEATS = 512;
  localparam int PERIOD = 800;        // core cycles between triggers
  localparam int WINDOW = 600;

  real core_period = 7.843;
  int  errors = 0;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cam = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cam_n = 1'b1;
  logic rst_ahb_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.37;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #2.71;
    forever #5.0 clk_cam = ~clk_cam;
  end

  initial begin
    #6.13;
    forever #10.0 clk_ahb = ~clk_ahb;
  end

  `include "../common/fdc_top_bench.svh"

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] ERROR %s", $time, message);
  endfunction

  // PARTITION CLOCK WATCH
  // Levels are sampled at the falling edge and judged at the next rising
  // edge, once the gated clocks have settled.
  logic [3:0] slice_clk;
  logic [3:0] lbl_before;
  logic [3:0] sol_before;
  logic [15:0] class_before;
  logic [3:0] req_before;
  logic       pix_before;
  logic       reset_before;
  int         passed [4] = '{default: 0};
  int         stopped [4] = '{default: 0};
  int         labels [4] = '{default: 0};
  int         line_starts [4] = '{default: 0};
  int         nonzero_labels = 0;
  int         requests_after_reset = 0;
  bit         after_reset = 1'b0;
  bit         sampled = 1'b0;
  int         line_records = 0;

  assign slice_clk = dut.slice_clk;

  always @(negedge clk_core) begin
    lbl_before   = dut.lbl_valid;
    sol_before   = dut.lbl_sol;
    class_before = dut.lbl_class;
    req_before   = dut.cfg_req;
    pix_before   = dut.pix_valid;
    reset_before = dut.slice_rst_n;
    sampled      = 1'b1;
  end

  always @(posedge clk_core) begin
    #0.5;
    if (sampled)
      watch_edge();
  end

  task automatic watch_edge();
    for (int k = 0; k < 4; k++) begin
      if (slice_clk[k] === 1'b1) begin
        passed[k]++;
      end else begin
        stopped[k]++;
        if (lbl_before[k] !== 1'b0)
          fail($sformatf("partition %0d clock stopped with lbl_valid high", k));
        if (pix_before !== 1'b0 || req_before[k] !== 1'b0 || reset_before !== 1'b1)
          fail($sformatf("partition %0d clock stopped with pix_valid %b, cfg_req %b, reset %b", k,
                         pix_before, req_before[k], !reset_before));
      end
      if (lbl_before[k] === 1'b1) begin
        labels[k]++;
        if (sol_before[k] === 1'b1)
          line_starts[k]++;
        if (class_before[4*k +: 4] !== 4'd0)
          nonzero_labels++;
      end
    end
    check_gains();
    if (after_reset && req_before !== 4'd0)
      requests_after_reset++;
    if (rec_tvalid === 1'b1 && rec_tlast === 1'b1)
      line_records++;
  endtask

  // GAIN WORDS TAKEN BY THE PAIRS
  // Every pair must take the gain words last written to its two columns. The
  // bench writes gains only while no line runs, so no pair enters within 16
  // cycles of a write.
  logic [29:0] gain_model [4][1024];
  bit          gain_known [4][1024];
  logic [59:0] head_gains [4];
  logic [59:0] head_before [4];
  logic        sol_in_before;
  int          pair_index = 0;
  int          gains_checked = 0;

  assign head_gains[0] = dut.u_slice0.u_prefetch.head_gains;
  assign head_gains[1] = dut.u_slice1.u_prefetch.head_gains;
  assign head_gains[2] = dut.u_slice2.u_prefetch.head_gains;
  assign head_gains[3] = dut.u_slice3.u_prefetch.head_gains;

  always @(negedge clk_core) begin
    head_before   = head_gains;
    sol_in_before = dut.pix_sol;
  end

  task automatic check_gains();
    int column;
    if (reset_before !== 1'b1 || pix_before !== 1'b1)
      return;
    if (sol_in_before === 1'b1)
      pair_index = 0;
    for (int k = 0; k < 4; k++) begin
      for (int half = 0; half < 2; half++) begin
        column = 2 * pair_index + half;
        if (column < 1024 && gain_known[k][column]) begin
          gains_checked++;
          if (head_before[k][30 * half +: 30] !== gain_model[k][column])
            fail($sformatf("partition %0d pair %0d took gain %08x for column %0d, expected %08x", k,
                           pair_index, head_before[k][30 * half +: 30], column, gain_model[k][column]));
        end
      end
    end
    pair_index++;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic clear_counts();
    @(posedge clk_core);
    #1;
    passed = '{default: 0};
    stopped = '{default: 0};
  endtask

  // The hold of the last request has run out after 30 cycles
  task automatic expect_stopped(string when);
    core_cycles(30);
    clear_counts();
    core_cycles(50);
    #1;
    for (int k = 0; k < 4; k++)
      if (passed[k] != 0)
        fail($sformatf("%s: partition %0d clock passed %0d of 50 edges", when, k, passed[k]));
  endtask

  // AHB MASTER
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited;
    @(negedge clk_ahb);
    while (!ahb_hreadyout) @(negedge clk_ahb);
    ahb_address(write, address, 3'd2);
    @(negedge clk_ahb);
    ahb_data(write, data);
    waited = 0;
    while (!ahb_hreadyout && waited < 200) begin
      @(negedge clk_ahb);
      waited++;
    end
    read_data = ahb_hrdata;
    if (!ahb_hreadyout)
      fail($sformatf("no answer at 0x%04x", address));
    else if (ahb_hresp)
      fail($sformatf("ERROR response at 0x%04x", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic write_gain(int slice, int column, logic [29:0] gain);
    write_register(GAINS + 16'(slice * 'h1000) + 16'(column * 4), 32'(gain));
    gain_model[slice][column] = gain;
    gain_known[slice][column] = 1'b1;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    transfer(1'b0, address, 32'd0, data);
    if (data !== expected)
      fail($sformatf("0x%04x reads %08x, expected %08x", address, data, expected));
  endtask

  // CAMERA
  task automatic burst(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge clk_cam);
      #1;
      cam_valid = 1'b1;
      for (int tap = 0; tap < 8; tap++)
        cam_data[10 * tap +: 10] = 10'($urandom_range(1023));
    end
    @(posedge clk_cam);
    #1;
    cam_valid = 1'b0;
  endtask

  task automatic burst_after_trigger(int beats);
    @(posedge trig_line);
    core_cycles(40);
    burst(beats);
  endtask

  // GAIN WRITE TO ONE PARTITION
  // Only the partition that is written may see its clock.
  task automatic write_gain_alone(int slice);
    int earlier [4];
    expect_stopped($sformatf("before the gain write to partition %0d", slice));
    earlier = passed;
    write_gain(slice, 4, 30'h0100_4010 + 30'(slice));
    core_cycles(20);
    #1;
    for (int k = 0; k < 4; k++) begin
      if (k == slice && passed[k] == earlier[k])
        fail($sformatf("partition %0d was written with its clock stopped", k));
      if (k != slice && passed[k] != earlier[k])
        fail($sformatf("partition %0d clocked by a gain write to partition %0d", k, slice));
    end
  endtask

  // SCENARIO
  initial begin
    void'($urandom(3));

    #0.1;
    {rst_core_n, rst_cam_n, rst_ahb_n} = 3'b000;
    #120.0;
    {rst_core_n, rst_cam_n, rst_ahb_n} = 3'b111;
    core_cycles(20);

    // CONFIGURATION
    write_register(TRIG_PERIOD, 32'(PERIOD));
    write_register(CAM_WINDOW, 32'(WINDOW));
    for (int slice = 0; slice < 4; slice++)
      for (int column = 0; column < 1024; column += 97)
        write_gain(slice, column, 30'h1004_0100 + 30'(column));
    for (int i = 0; i < 6; i++)
      write_register(PARTITION + 16'(4 * i), 32'h0102_0304 * (i + 1));
    write_register(COMMIT, 32'd1);
    expect_register(GAINS + 16'h3000 + 16'(97 * 4), 32'h1004_0100 + 32'd97);
    expect_register(PARTITION + 16'h8, 32'h0102_0304 * 3);
    expect_stopped("idle after the configuration");
    for (int slice = 0; slice < 4; slice++)
      write_gain_alone(slice);

    // CORE RESET IN A LINE
    // The partitions are stopped in the middle of the first line, so a
    // partition that missed its reset enters the next line out of step.
    write_register(CTRL, 32'd1);
    fork
      burst_after_trigger(BEATS);
      begin
        @(posedge trig_line);
        core_cycles(300);
        rst_core_n = 1'b0;
        #120.0;
        rst_core_n = 1'b1;
        after_reset = 1'b1;
        $display("core reset from %0.1f ns for 120 ns, in a line", $realtime - 120.0);
      end
    join
    core_cycles(100);
    expect_stopped("idle after the core reset");

    // PIXELS WITHOUT CONFIGURATION
    // Only local registers are written, and the label line DF(1) comes with
    // the fifth burst.
    labels = '{default: 0};
    line_starts = '{default: 0};
    write_register(TRIG_PERIOD, 32'(PERIOD));
    write_register(CAM_WINDOW, 32'(WINDOW));
    write_register(CTRL, 32'd1);
    repeat (5)
      burst_after_trigger(BEATS);
    write_register(CTRL, 32'd0);
    core_cycles(200);
    after_reset = 1'b0;

    // LABELS AND RECORDS
    for (int k = 0; k < 4; k++) begin
      if (labels[k] != BEATS || line_starts[k] != 1)
        fail($sformatf("partition %0d gave %0d labels and %0d line starts, expected %0d and 1", k,
                       labels[k], line_starts[k], BEATS));
    end
    if (nonzero_labels != 0)
      fail($sformatf("%0d labels not background with the weights cleared", nonzero_labels));
    if (requests_after_reset != 0)
      fail($sformatf("cfg_req high in %0d cycles after the core reset", requests_after_reset));
    if (line_records != 1)
      fail($sformatf("%0d LINE records, expected 1", line_records));

    // GAIN WRITES OVER THE PREFETCH QUEUE
    // Between lines the queue holds pairs 0 to 7, so the writes to columns 0
    // to 15 must reach the queued words. Column 10 goes last and stays in the
    // write patch, and pair 13 is loaded in the same slot, so a patch laid on
    // the wrong address shows in column 26.
    for (int slice = 0; slice < 4; slice++) begin
      for (int column = 16; column < 32; column++)
        write_gain(slice, column, 30'h0200_0000 + 30'(slice << 16) + 30'(column << 4));
      for (int column = 0; column < 16; column++)
        if (column != 10)
          write_gain(slice, column, 30'h0300_0000 + 30'(slice << 16) + 30'(column << 4));
      write_gain(slice, 10, 30'h0300_0000 + 30'(slice << 16) + 30'(10 << 4));
    end
    write_register(CTRL, 32'd1);
    repeat (2)
      burst_after_trigger(BEATS);
    write_register(CTRL, 32'd0);
    core_cycles(200);

    // RESULTS
    if (gains_checked == 0)
      fail("no gain word was checked");
    expect_stopped("idle at the end");
    $display("labels %0d %0d %0d %0d, LINE records %0d, gain words checked %0d", labels[0], labels[1],
             labels[2], labels[3], line_records, gains_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
