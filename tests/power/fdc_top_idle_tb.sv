`timescale 1ns / 1ps

// Block with its three clocks running, configured over AHB, and never started.
module fdc_top_idle_tb;

  localparam logic [15:0] TRIG_PERIOD = 16'h0008;
  localparam logic [15:0] CAM_WINDOW = 16'h000C;
  localparam logic [15:0] MIN_RUN = 16'h001C;
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] PARTITION = 16'h1000;
  localparam logic [15:0] COMMIT = 16'h1030;

  real core_period = 7.843;
  real idle_from_ns = 20000.0;
  int  idle_cycles = 10000;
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
    void'($value$plusargs("power_from_ns=%f", idle_from_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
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

  // AHB MASTER
  // The master drives on the falling edge and reads the registered
  // responses there, half a cycle clear of the slave's flops.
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
    if (!ahb_hreadyout) begin
      $display("ERROR no answer at 0x%04x", address);
      errors++;
    end else if (ahb_hresp) begin
      $display("ERROR response at 0x%04x", address);
      errors++;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    transfer(1'b0, address, 32'd0, data);
    if (data !== expected) begin
      $display("ERROR 0x%04x reads %08x, expected %08x", address, data, expected);
      errors++;
    end
  endtask

  // RUN
  initial begin
    // Resets fall after time 0 and are pulsed again, so that every flop of a
    // two-state start sees a clear.
    #0.1;
    {rst_core_n, rst_cam_n, rst_ahb_n} = 3'b000;
    #100.0;
    {rst_core_n, rst_cam_n, rst_ahb_n} = 3'b111;
    #50.0;
    {rst_core_n, rst_cam_n, rst_ahb_n} = 3'b000;
    #100.0;
    {rst_core_n, rst_cam_n, rst_ahb_n} = 3'b111;
    repeat (20) @(posedge clk_core);

    // CONFIGURATION
    write_register(TRIG_PERIOD, 32'd680);
    write_register(CAM_WINDOW, 32'd520);
    write_register(MIN_RUN, 32'd3);
    for (int i = 0; i < 6; i++)
      write_register(PARTITION + 16'(4 * i), 32'h0403_0201 * (i + 1));
    for (int i = 8; i < 11; i++)
      write_register(PARTITION + 16'(4 * i), 32'(100 * (i - 7)));
    write_register(COMMIT, 32'd1);
    expect_register(TRIG_PERIOD, 32'd680);
    expect_register(PARTITION + 16'h24, 32'd200);
    expect_register(CTRL, 32'd0);

    if ($realtime > idle_from_ns) begin
      $display("ERROR configuration ended at %0.1f ns, after the idle window opened", $realtime);
      errors++;
    end else begin
      #(idle_from_ns - $realtime);
    end
    repeat (idle_cycles) @(posedge clk_core);
    if (rec_tvalid !== 1'b0 || trig_line !== 1'b0) begin
      $display("ERROR records or triggers while idle");
      errors++;
    end
    $display("idle from %0.1f ns for %0d core cycles", idle_from_ns, idle_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
