`timescale 1ns / 1ps

// Partition with its clock running, configured and given no pixels.
module fdc_slice_idle_tb;

  real    period_ns = 7.843;
  real    idle_from_ns = 2000.0;
  int     idle_cycles = 4000;
  int     errors = 0;

  `include "../common/fdc_slice_bench.svh"

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("power_from_ns=%f", idle_from_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CONFIGURATION PORT
  // Requests change on the falling edge, half a cycle clear of the partition.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited;
    @(negedge clk);
    cfg_request(write, address, data);
    waited = 0;
    do begin
      @(posedge clk);
      #0.1;
      waited++;
    end while (!cfg_ack && waited < 600);
    read_data = cfg_rdata;
    if (!cfg_ack) begin
      $display("ERROR no acknowledge at 0x%03x", address);
      errors++;
    end
    @(negedge clk);
    cfg_release();
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  initial begin
    logic [31:0] data;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // WEIGHTS, THRESHOLDS AND COMMIT
    for (int k = 1; k <= 3; k++) begin
      write_word(12'h400 + 12'(2 * k - 2), 32'h0403_0201 * k);
      write_word(12'h401 + 12'(2 * k - 2), 32'h0000_0605 * k);
      write_word(12'h407 + 12'(k), 32'(100 * k));
    end
    write_word(12'h40C, 32'd1);
    transfer(1'b0, 12'h409, 32'd0, data);
    if (data !== 32'd200) begin
      $display("ERROR THRESHOLD[2] reads %0d", data);
      errors++;
    end

    if ($realtime > idle_from_ns) begin
      $display("ERROR configuration ended at %0.1f ns, after the idle window opened", $realtime);
      errors++;
    end else begin
      #(idle_from_ns - $realtime);
    end
    repeat (idle_cycles) @(posedge clk);
    if (lbl_valid !== 1'b0) begin
      $display("ERROR labels while idle");
      errors++;
    end
    $display("idle from %0.1f ns for %0d cycles", idle_from_ns, idle_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
