`timescale 1ns / 1ps

// Short line followed by an early burst, at the ports of the top.
module overflow_bound_tb;

  real core_period = 7.843;
  int  short_beats = 470;
  int  short_delay = 190;              // core cycles from its trigger
  int  next_delay = 150;
  int  other_delay = 35;
  int  trigger_period = 658;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cam = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cam_n = 1'b1;
  logic rst_ahb_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("short_beats=%d", short_beats));
    void'($value$plusargs("short_delay=%d", short_delay));
    void'($value$plusargs("next_delay=%d", next_delay));
    void'($value$plusargs("trigger_period=%d", trigger_period));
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

  `include "../../tests/common/fdc_top_bench.svh"

  // AHB MASTER
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(negedge clk_ahb);
    while (!ahb_hreadyout) @(negedge clk_ahb);
    ahb_address(write, address, 3'd2);
    @(negedge clk_ahb);
    ahb_data(write, data);
    while (!ahb_hreadyout) @(negedge clk_ahb);
    read_data = ahb_hrdata;
  endtask

  // TRIGGER TIMES
  realtime trigger_times[$];
  int      triggers = 0;

  always @(posedge trig_line) begin
    trigger_times.push_back($realtime);
    triggers++;
  end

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

  // Trigger 4 (DF(1)) gets the short line and trigger 5 the early burst. The
  // camera stops answering once triggers stop.
  task automatic camera();
    realtime start;
    int      delay;
    int      waited;
    for (int index = 0; index < 7; index++) begin
      waited = 0;
      while (trigger_times.size() == 0 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      if (trigger_times.size() == 0)
        break;
      start = trigger_times.pop_front();
      delay = index == 4 ? short_delay : index == 5 ? next_delay : other_delay;
      if (start + delay * core_period > $realtime)
        #(start + delay * core_period - $realtime);
      burst(index == 4 ? short_beats : 512);
    end
  endtask

  // SCENARIO
  initial begin
    logic [31:0] status;
    void'($urandom(5));
    #0.1;
    {rst_core_n, rst_cam_n, rst_ahb_n} = 3'b000;
    #120.0;
    {rst_core_n, rst_cam_n, rst_ahb_n} = 3'b111;
    repeat (20) @(posedge clk_core);
    transfer(1'b1, 16'h0008, 32'(trigger_period), status);
    transfer(1'b1, 16'h000C, 32'd250, status);
    transfer(1'b1, 16'h0000, 32'd1, status);
    camera();
    repeat (800) @(posedge clk_core);
    transfer(1'b0, 16'h0004, 32'd0, status);
    $display("RESULT short_beats=%0d difference=%0d overflow=%0d status=%0d triggers=%0d", short_beats,
             short_delay - next_delay, status[1], status, triggers);
    $finish;
  end

  initial begin
    #200us;
    $display("RESULT watchdog");
    $finish;
  end

endmodule
