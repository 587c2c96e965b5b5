`timescale 1ns / 1ps

module xcheck_slice_tb;

  localparam real PERIOD = 7.843;
  localparam int PAIRS = 512;
  localparam int COLUMNS = 1024;
  localparam int ACK_LIMIT = 2000;
  localparam int OUTPUTS = 5;

  `include "../common/fdc_slice_bench.svh"

  always #(PERIOD / 2) clk = ~clk;

  // OUTPUT WATCH
  // Every output is sampled at each falling edge from the release of rst_n
  // on. lbl_class and cfg_rdata carry SRAM data, so an unknown value there is
  // only noted while the testbench has read words that were never written.
  string names [OUTPUTS] = '{"lbl_valid", "lbl_sol", "cfg_ack", "lbl_class", "cfg_rdata"};
  string data_sources [OUTPUTS] = '{"", "", "",
      "label lines of pixels taken before the gain table was written were classified",
      "a gain word that was never written was read"};
  logic  watching = 1'b0;
  logic  data_may_be_x [OUTPUTS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  int    cycle = 0;
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS] = '{-1, -1, -1, -1, -1};
  int    noted [OUTPUTS];
  int    first_noted [OUTPUTS] = '{-1, -1, -1, -1, -1};
  int    last_noted [OUTPUTS];
  real   first_unknown_time [OUTPUTS];
  real   release_time;
  int    label_pairs = 0;
  int    acknowledges = 0;

  function automatic logic output_unknown(int index);
    case (index)
      0: return $isunknown(lbl_valid);
      1: return $isunknown(lbl_sol);
      2: return $isunknown(cfg_ack);
      3: return $isunknown(lbl_class);
      default: return $isunknown(cfg_rdata);
    endcase
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (output_unknown(index)) begin
          if (data_may_be_x[index]) begin
            noted[index]++;
            if (first_noted[index] < 0) first_noted[index] = cycle;
            last_noted[index] = cycle;
          end else begin
            unknown[index]++;
            if (first_unknown[index] < 0) begin
              first_unknown[index] = cycle;
              first_unknown_time[index] = $realtime;
            end
          end
        end
      end
      label_pairs += lbl_valid === 1'b1;
      acknowledges += cfg_ack === 1'b1;
      cycle++;
    end
  end

  // CONFIGURATION TRANSFERS
  int transfer_errors = 0;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge clk);
    #1;
    cfg_request(write, address, data);
    do begin
      @(negedge clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (cfg_ack !== 1'b1) begin
      transfer_errors++;
      $display("xcheck: no cfg_ack within %0d cycles for address %h", ACK_LIMIT, address);
    end
    @(posedge clk);
    #1;
    cfg_release();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // PIXEL LINES
  // One bubble after every 16 pairs keeps the gain port free for transfers.
  task automatic line(input logic [1:0] illumination, input logic classify);
    for (int pair = 0; pair < PAIRS; pair++) begin
      @(posedge clk);
      #1;
      pix_valid = 1'b1;
      pix_sol = pair == 0;
      pix_tag = pair == 0 ? {6'd20, 6'd40, classify, illumination} : 15'd0;
      pix_data = {10'($urandom_range(1023)), 10'($urandom_range(1023))};
      if (pair % 16 == 15) begin
        @(posedge clk);
        #1;
        pix_valid = 1'b0;
        pix_sol = 1'b0;
      end
    end
    @(posedge clk);
    #1;
    pix_valid = 1'b0;
    pix_sol = 1'b0;
  endtask

  task automatic label_group;
    line(2'd0, 1'b0);
    line(2'd1, 1'b0);
    line(2'd2, 1'b0);
    line(2'd0, 1'b0);
    line(2'd1, 1'b1);
  endtask

  // SCENARIO
  initial begin
    automatic int passed = 0;
    automatic int failed = 0;
    void'($urandom(7));

    // Reset for the minimum 100 ns, released just after a clock edge as the
    // top does
    #100ns;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    release_time = $realtime;
    watching = 1'b1;
    $display("xcheck: rst_n released at %0.1f ns", release_time);

    idle(300);

    // Weights, thresholds and a commit, read back
    for (int k = 1; k <= 3; k++) begin
      transfer(1'b1, 12'h400 + 12'(2 * k - 2), 32'h0203_fe01 * k);
      transfer(1'b1, 12'h401 + 12'(2 * k - 2), 32'h0000_01ff);
      transfer(1'b1, 12'h407 + 12'(k), 32'(100 * k));
    end
    transfer(1'b1, 12'h40c, 32'd1);
    for (int address = 12'h400; address <= 12'h40c; address++) transfer(1'b0, 12'(address), 32'd0);

    // A label group before any gain is written. The pixels, line buffers and
    // labels are then unknown, and so is the read of an unwritten gain word.
    data_may_be_x[4] = 1'b1;
    transfer(1'b0, 12'h005, 32'd0);
    data_may_be_x[3] = 1'b1;
    label_group();
    idle(40);
    transfer(1'b0, 12'h40c, 32'd0);
    data_may_be_x[4] = 1'b0;

    // Every gain written, then a second label group whose labels must be known
    for (int column = 0; column < COLUMNS; column++) transfer(1'b1, 12'(column), 32'h1004_0100 + 32'(column % 7));
    transfer(1'b0, 12'h005, 32'd0);
    transfer(1'b1, 12'h40c, 32'd1);
    line(2'd0, 1'b0);
    line(2'd1, 1'b0);
    line(2'd2, 1'b0);
    line(2'd0, 1'b0);
    fork
      line(2'd1, 1'b1);
      begin
        @(negedge clk iff lbl_valid === 1'b1);
        data_may_be_x[3] = 1'b0;
      end
    join
    idle(300);
    watching = 1'b0;

    // RESULTS
    $display("xcheck: %0d cycles watched after reset, %0d label pairs, %0d acknowledges",
             cycle, label_pairs, acknowledges);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (noted[index] > 0)
        $display("NOTE %s: unknown in %0d cycles from cycle %0d to %0d, after %s",
                 names[index], noted[index], first_noted[index], last_noted[index], data_sources[index]);
      if (unknown[index] == 0) begin
        passed++;
        $display("PASS %s: known in every cycle checked", names[index]);
      end else begin
        failed++;
        $display("FAIL %s: unknown in %0d cycles, first in cycle %0d after the release (%0.1f ns)",
                 names[index], unknown[index], first_unknown[index], first_unknown_time[index]);
      end
    end
    if (transfer_errors > 0) begin
      failed++;
      $display("FAIL transfers: %0d configuration transfers not acknowledged", transfer_errors);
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
