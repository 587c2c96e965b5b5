`timescale 1ns / 1ps

module xcheck_top_tb;

  localparam real CORE_PERIOD = 7.843;
  localparam real CAM_PERIOD = 10.0;
  localparam real AHB_PERIOD = 20.0;
  localparam real RESET_TIME = 100.0;
  localparam int READY_LIMIT = 200;
  localparam int BEATS = 512;
  localparam int OUTPUTS = 7;

  logic        clk_core = 1'b0;
  logic        clk_cam = 1'b0;
  logic        clk_ahb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cam_n = 1'b0;
  logic        rst_ahb_n = 1'b0;
  // Clocks start at different phases, as the domains are asynchronous
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end
  initial begin
    #2.1;
    forever #(CAM_PERIOD / 2) clk_cam = ~clk_cam;
  end
  initial begin
    #3.7;
    forever #(AHB_PERIOD / 2) clk_ahb = ~clk_ahb;
  end

  `include "../common/fdc_top_bench.svh"

  // OUTPUT WATCH
  // Each output is sampled at every falling edge of its own clock from the
  // end of the resets on, and scan_out on the core clock.
  string names [OUTPUTS] = '{"rec_tvalid", "rec_tlast", "ahb_hreadyout", "ahb_hresp", "trig_line",
                             "trig_strobe", "scan_out"};
  logic  watching = 1'b0;
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS] = '{-1, -1, -1, -1, -1, -1, -1};
  real   first_unknown_time [OUTPUTS];
  string first_value [OUTPUTS];
  logic [5:0] unknown_bits [OUTPUTS] = '{default: '0};
  int    core_cycle = 0;
  int    ahb_cycle = 0;
  int    triggers = 0;

  function automatic void sample(int index, logic [5:0] value, int width, int cycle);
    if (!$isunknown(value)) return;
    unknown[index]++;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) unknown_bits[index][bit_index] = 1'b1;
    if (first_unknown[index] < 0) begin
      first_unknown[index] = cycle;
      first_unknown_time[index] = $realtime;
      first_value[index] = $sformatf("%b", value);
      first_value[index] = first_value[index].substr(6 - width, 5);
    end
  endfunction

  always @(negedge clk_core) begin
    if (watching) begin
      sample(0, 6'(rec_tvalid), 1, core_cycle);
      sample(1, 6'(rec_tlast), 1, core_cycle);
      sample(4, 6'(trig_line), 1, core_cycle);
      sample(5, 6'(trig_strobe), 3, core_cycle);
      sample(6, scan_out, 6, core_cycle);
      core_cycle++;
    end
  end

  always @(negedge clk_ahb) begin
    if (watching) begin
      sample(2, 6'(ahb_hreadyout), 1, ahb_cycle);
      sample(3, 6'(ahb_hresp), 1, ahb_cycle);
      ahb_cycle++;
    end
  end

  always @(posedge trig_line) triggers++;

  // AHB TRANSFERS
  // Inputs change 1 ns after the fabric edge and outputs are read at the
  // falling edge before the edge that ends a phase.
  int transfer_errors = 0;

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output logic response);
    int waited = 0;
    @(posedge clk_ahb);
    #1;
    ahb_address(write, address, size);
    do begin
      @(negedge clk_ahb);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < READY_LIMIT);
    @(posedge clk_ahb);
    #1;
    ahb_data(write, wdata);
    do begin
      @(negedge clk_ahb);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < READY_LIMIT);
    rdata = ahb_hrdata;
    response = ahb_hresp;
    if (ahb_hreadyout !== 1'b1) begin
      transfer_errors++;
      $display("xcheck: transfer at %h not finished within %0d fabric cycles", address, READY_LIMIT);
    end
    @(posedge clk_ahb);
  endtask

  // Read data is only data, so an unknown word is noted and not failed
  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic response;
    ahb_transfer(1'b1, address, data, 3'd2, rdata, response);
  endtask

  task automatic ahb_read(input logic [15:0] address, input string why_unknown = "");
    logic [31:0] rdata;
    logic response;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, rdata, response);
    $display("xcheck: read %h from %h, response %b", rdata, address, response);
    if ($isunknown(rdata)) begin
      $display("NOTE ahb_hrdata: %h read at %h%s", rdata, address,
               why_unknown == "" ? ", which should be known" : why_unknown);
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // CAMERA AND ENCODER
  task automatic burst;
    for (int beat = 0; beat < BEATS; beat++) begin
      @(posedge clk_cam);
      #1;
      cam_valid = 1'b1;
      for (int tap = 0; tap < 8; tap++) cam_data[10 * tap +: 10] = 10'($urandom_range(1023));
    end
    @(posedge clk_cam);
    #1;
    cam_valid = 1'b0;
  endtask

  task automatic encoder_steps(int steps);
    logic [1:0] phase = 2'b00;
    for (int step = 0; step < steps; step++) begin
      #173.0;
      phase = {phase[0], ~phase[1]};
      {enc_a, enc_b} = phase;
    end
  endtask

  // The partition reset comes from a synchronizer with no reset of its own,
  // so it is unknown for the first two core edges, and the partition
  // assertions that it disables would fire then. They are held off until the
  // resets end.
  initial begin
    $assertoff(0, dut);
    #(RESET_TIME);
    $asserton(0, dut);
  end

  // SCENARIO
  initial begin
    automatic int passed = 0;
    automatic int failed = 0;
    logic [31:0] rdata;
    logic response;
    void'($urandom(11));

    // All three resets together for the minimum time with the clocks running
    #(RESET_TIME);
    rst_core_n = 1'b1;
    rst_cam_n = 1'b1;
    rst_ahb_n = 1'b1;
    watching = 1'b1;
    $display("xcheck: resets released at %0.1f ns", $realtime);

    core_cycles(300);

    // Register traffic: timing, the partition set, a gain word, and a transfer
    // with the wrong size, which must end in ERROR
    ahb_write(16'h0008, 32'd1000);
    ahb_write(16'h000c, 32'd500);
    ahb_read(16'h0008);
    ahb_read(16'h0004);
    ahb_read(16'h0010);
    for (int index = 0; index < 6; index++) ahb_write(16'h1000 + 16'(4 * index), 32'h0102_0304 * (index + 1));
    ahb_write(16'h1030, 32'd1);
    ahb_read(16'h1000);
    ahb_write(16'h4000, 32'h1004_0100);
    ahb_read(16'h4000);
    ahb_read(16'h4004, ", a gain word that was never written");
    ahb_transfer(1'b0, 16'h0008, 32'd0, 3'd1, rdata, response);
    if (response !== 1'b1) begin
      transfer_errors++;
      $display("xcheck: a halfword read got response %b, not ERROR", response);
    end

    // Acquisition: one camera burst in the BF window, and no burst for DF,
    // whose tag then ends as a dropped line and stops acquisition
    ahb_write(16'h0000, 32'd1);
    fork
      encoder_steps(40);
      begin
        @(posedge trig_line);
        core_cycles(40);
        burst();
      end
    join
    core_cycles(2200);
    ahb_read(16'h0000);
    ahb_read(16'h0004);
    ahb_write(16'h0004, 32'd7);
    ahb_read(16'h0014);
    core_cycles(300);
    watching = 1'b0;

    // RESULTS
    $display("xcheck: %0d core and %0d fabric cycles watched after the resets, %0d triggers",
             core_cycle, ahb_cycle, triggers);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        passed++;
        $display("PASS %s: known in every cycle checked", names[index]);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d cycles, first in cycle %0d of its clock after the release (%0.1f ns, value %s), bits ever unknown %b",
                 names[index], unknown[index], first_unknown[index], first_unknown_time[index], first_value[index],
                 unknown_bits[index]);
      end
    end
    if (transfer_errors > 0) begin
      failed++;
      $display("FAIL transfers: %0d AHB transfers went wrong", transfer_errors);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("xcheck: watchdog at 5 ms");
    $display("0 passed, %0d failed", OUTPUTS);
    $fatal(1);
  end

endmodule
