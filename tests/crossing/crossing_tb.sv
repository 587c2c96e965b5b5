`timescale 1ns / 1ps

// Reset crossings of the top, on a copy whose module nets carry wire delays.
module fdc_top_crossing_tb;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] TRIG_PERIOD = 16'h0008;
  localparam logic [15:0] CAM_WINDOW = 16'h000C;
  localparam logic [15:0] MIN_RUN = 16'h001C;
  localparam logic [15:0] GAINS = 16'h4000;
  localparam logic [1:0]  EXECUTE = 2'd1;  // register bank state
  localparam int PERIOD = 800;             // core cycles between triggers
  localparam int WINDOW = 600;

  real   core_period = 7.843;
  int    errors = 0;
  int    checks = 0;
  string name;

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

  // Half periods are rounded to the time precision, so the next core edge is
  // predicted from the last two edges and not from the nominal period.
  realtime last_edge = 0.0;
  realtime edge_step = 0.0;

  always @(posedge clk_core) begin
    edge_step = $realtime - last_edge;
    last_edge = $realtime;
  end

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // AHB MASTER
  // A transfer that a fabric reset cuts gets no response, so the wait also
  // ends when rst_ahb_n is low.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit answered, output bit error);
    int waited;
    @(negedge clk_ahb);
    while (!ahb_hreadyout) @(negedge clk_ahb);
    ahb_address(write, address, 3'd2);
    @(negedge clk_ahb);
    ahb_data(write, data);
    waited = 0;
    while (!ahb_hreadyout && rst_ahb_n && waited < 200) begin
      @(negedge clk_ahb);
      waited++;
    end
    answered = ahb_hreadyout && rst_ahb_n;
    error = ahb_hresp;
    read_data = ahb_hrdata;
    if (rst_ahb_n && !ahb_hreadyout)
      fail($sformatf("no answer at 0x%04x", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit answered;
    bit error;
    transfer(1'b1, address, data, unused, answered, error);
    if (answered && error)
      fail($sformatf("ERROR response to the write at 0x%04x", address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit answered;
    bit error;
    transfer(1'b0, address, 32'd0, data, answered, error);
    if (answered && error)
      fail($sformatf("ERROR response to the read at 0x%04x", address));
  endtask

  // Every result check names its register, which the runner matches
  task automatic expect_register(string label, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    checks++;
    if (data !== expected)
      fail($sformatf("%s reads 0x%08x (%0d), expected 0x%08x (%0d)", label, data, data, expected,
                     expected));
    else
      $display("[%0t] %s reads 0x%08x", $time, label, data);
  endtask

  function automatic logic [15:0] gain_address(int slice, int column);
    return GAINS + 16'(slice * 'h1000) + 16'(column * 4);
  endfunction

  task automatic release_fabric(realtime low);
    #(low);
    rst_ahb_n = 1'b1;
    @(posedge clk_ahb);
    while (!ahb_hreadyout) @(posedge clk_ahb);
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

  task automatic idle_camera(int cycles);
    repeat (cycles) @(posedge clk_cam);
  endtask

  // FABRIC RESET IN THE EXECUTE STATE
  // Without skew the reset falls 1 ns after the edge that enters the execute
  // state, so the whole execute cycle sees the request fields after the
  // fall. With skew the reset falls 1 ns before the edge that ends the
  // execute state: the region bits have changed before it and the write bit
  // and low address bits only after it, while the settings clock gate is
  // transparent in the low half of that cycle.
  task automatic fabric_reset_case(bit skew);
    logic [31:0] unused;
    bit          answered;
    bit          error;
    logic [15:0] address;
    logic [31:0] data;

    write_register(CAM_WINDOW, 32'd500);
    write_register(gain_address(0, 0), 32'h0AA);
    write_register(gain_address(0, 2), 32'h0F0);
    address = skew ? gain_address(0, 2) : TRIG_PERIOD;
    data = skew ? 32'h123 : 32'd777;
    fork
      transfer(1'b1, address, data, unused, answered, error);
      begin
        wait (dut.u_regs.state === EXECUTE);
        if (last_edge != $realtime)
          fail("set-up: the execute state was not entered at a core edge");
        if (skew)
          #(edge_step - 1.0);
        else
          #1.0;
        rst_ahb_n = 1'b0;
        $display("[%0t] fabric reset %s the core edge, %0s skew", $time, skew ? "1 ns before" : "1 ns after",
                 skew ? "with" : "no");
      end
    join
    if (answered)
      fail($sformatf("set-up: the write at 0x%04x ended before the fabric reset", address));
    release_fabric(120.0);
    core_cycles(10);

    // The write is carried out, and no other register changes
    expect_register("TRIG_PERIOD", TRIG_PERIOD, skew ? 32'd1000 : 32'd777);
    expect_register("CTRL", CTRL, 32'd0);
    expect_register("STATUS", STATUS, 32'd0);
    expect_register("CAM_WINDOW", CAM_WINDOW, 32'd500);
    expect_register("MIN_RUN", MIN_RUN, 32'd0);
    expect_register("GAIN[0] of partition 0", gain_address(0, 0), 32'h0AA);
    expect_register("GAIN[2] of partition 0", gain_address(0, 2), skew ? 32'h123 : 32'h0F0);
  endtask

  // CORE RESET AS A GAIN WRITE REACHES A PARTITION
  // cfg_req rises at one core edge and the partition first samples it at the
  // next. The reset falls 1 ns before that edge, so the fields that the core
  // reset may clear reach the pins before it, and cfg_req and cfg_we, 2 ns
  // slower, only after it.
  task automatic partition_reset_case(int slice);
    logic [31:0] unused;
    bit          answered;
    bit          error;

    write_register(gain_address(slice, 0), 32'h155);
    write_register(gain_address(slice, 1), 32'h0AB);
    write_register(gain_address(slice, 7), 32'h0F0);
    expect_register("set-up GAIN[0]", gain_address(slice, 0), 32'h155);
    fork
      transfer(1'b1, gain_address(slice, 7), 32'h2AA, unused, answered, error);
      begin
        wait (dut.cfg_req[slice] === 1'b1);
        if (last_edge != $realtime)
          fail("set-up: cfg_req did not rise at a core edge");
        #(edge_step - 1.0);
        rst_core_n = 1'b0;
        $display("[%0t] core reset 1 ns before the first partition edge with cfg_req", $time);
        #120.0;
        rst_core_n = 1'b1;
      end
    join
    core_cycles(20);

    // The gain write may land or not, but no other gain changes
    expect_register($sformatf("GAIN[0] of partition %0d", slice), gain_address(slice, 0), 32'h155);
    expect_register($sformatf("GAIN[1] of partition %0d", slice), gain_address(slice, 1), 32'h0AB);
    read_register(gain_address(slice, 7), unused);
    checks++;
    if (unused !== 32'h0F0 && unused !== 32'h2AA)
      fail($sformatf("GAIN[7] of partition %0d reads 0x%08x, expected 0x000000f0 or 0x000002aa", slice,
                     unused));
    else
      $display("[%0t] GAIN[7] of partition %0d reads 0x%08x", $time, slice, unused);
  endtask

  // CAMERA RESET AFTER AN EARLIER ERROR
  // An overflow comes from a burst that reaches a FIFO held by the padding of
  // a short line. Each lost beat flips the overflow toggle, so the burst
  // loses an odd number of beats and leaves it set for the reset to clear.
  task automatic overflow_error();
    @(posedge trig_line);
    core_cycles(40);
    burst(8);
    idle_camera(10);
    burst(23);
    core_cycles(50);
    if (dut.overflow_toggle !== 1'b1)
      fail("set-up: the overflow toggle is not left set");
  endtask

  // A burst of 513 beats flips the excess toggle once
  task automatic excess_error();
    @(posedge trig_line);
    core_cycles(40);
    burst(513);
    core_cycles(50);
    if (dut.excess_toggle !== 1'b1)
      fail("set-up: the excess toggle is not left set");
  endtask

  // The camera-reset level is 2 ns slower than the toggle that the same reset
  // clears, and the reset falls 1 ns before a core edge, so that edge takes
  // the toggle change and only the next one the level.
  task automatic camera_reset_case(bit excess);
    logic [2:0] earlier;

    earlier = excess ? 3'b001 : 3'b010;
    write_register(TRIG_PERIOD, 32'(PERIOD));
    write_register(CAM_WINDOW, 32'(WINDOW));
    write_register(CTRL, 32'd1);
    if (excess)
      excess_error();
    else
      overflow_error();
    expect_register("set-up STATUS after the error", STATUS, 32'(earlier));
    expect_register("set-up CTRL after the error", CTRL, 32'd0);
    write_register(STATUS, 32'd7);
    expect_register("set-up STATUS cleared", STATUS, 32'd0);
    write_register(CTRL, 32'd1);
    core_cycles(50);

    @(posedge clk_core);
    #(edge_step - 1.0);
    rst_cam_n = 1'b0;
    $display("[%0t] camera reset 1 ns before a core edge", $time);
    #120.0;
    rst_cam_n = 1'b1;
    core_cycles(20);

    expect_register("STATUS after the camera reset", STATUS, 32'b100);
    expect_register("CTRL after the camera reset", CTRL, 32'd0);
  endtask

  // SCENARIO
  initial begin
    void'($urandom(5));
    if (!$value$plusargs("case=%s", name))
      name = "";

    #0.1;
    {rst_core_n, rst_cam_n, rst_ahb_n} = 3'b000;
    #120.0;
    {rst_core_n, rst_cam_n, rst_ahb_n} = 3'b111;
    core_cycles(20);

    case (name)
      "fabric":          fabric_reset_case(1'b0);
      "fabric_skew":     fabric_reset_case(1'b1);
      "partition_skew":  partition_reset_case(1);
      "camera_overflow": camera_reset_case(1'b0);
      "camera_excess":   camera_reset_case(1'b1);
      default:           fail($sformatf("unknown case '%s'", name));
    endcase

    if (checks == 0)
      fail("no register was checked");
    if (errors == 0)
      $display("BENCH PASS %0d checks", checks);
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #500us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
