`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 6;
`else
  localparam int CHAINS = 4;
`endif
  localparam time PERIOD = 50ns;
  localparam int MARGIN = 16;        // pattern bits beyond the chain length

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN IN SHIFT MODE
  // Every clock port runs from the one 20 MHz clock, and the resets are held
  // off because in shift mode they come straight from the pins.
`ifdef SCAN_TOP
  fdc_top dut (
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .clk_cam       (clk),
    .rst_cam_n     (1'b1),
    .cam_data      (80'd0),
    .cam_valid     (1'b0),
    .rec_tdata     (),
    .rec_tvalid    (),
    .rec_tlast     (),
    .rec_tready    (1'b0),
    .clk_ahb       (clk),
    .rst_ahb_n     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .enc_a         (1'b0),
    .enc_b         (1'b0),
    .trig_line     (),
    .trig_strobe   (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  fdc_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pix_valid (1'b0),
    .pix_sol   (1'b0),
    .pix_data  (20'd0),
    .pix_tag   (15'd0),
    .lbl_valid (),
    .lbl_sol   (),
    .lbl_class (),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (12'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (),
    .cfg_rdata (),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // PATTERNS
  // A single 1 in zeros, then alternating bits, each longer than the chain.
  // The lone 1 fixes the latency, and the alternating part catches a chain
  // that holds or inverts bits.
  int length [CHAINS];
  int pattern_length [CHAINS];

  function automatic logic pattern_bit(int chain, int index);
    int segment = length[chain] + MARGIN;
    if (index < 0 || index >= 2 * segment) return 1'b0;
    if (index < segment) return index == 0;
    return (index - segment) % 2 == 0;
  endfunction

  // SHIFT AND COMPARE
  // scan_out is sampled at the falling edge before it is driven again, so
  // the bit presented in cycle k is expected in cycle k + length.
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_wrong_seen [CHAINS];
  logic first_wrong_expected [CHAINS];
  int one_seen [CHAINS];
  int cycles;

  initial begin
    automatic int passed = 0;
    automatic int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan_tb: no length for chain %0d (+chain%0d=N)", chain, chain);
        $display("0 passed, %0d failed", CHAINS);
        $fatal(1);
      end
      pattern_length[chain] = 2 * (length[chain] + MARGIN);
      first_wrong[chain] = -1;
      one_seen[chain] = -1;
      cycles = (length[chain] + pattern_length[chain] > cycles) ? length[chain] + pattern_length[chain] : cycles;
    end
    $display("scan_tb: %0d chains, %0d shift cycles of %0d ns", CHAINS, cycles, PERIOD / 1ns);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle - length[chain];
        if (one_seen[chain] < 0 && scan_out[chain] === 1'b1) one_seen[chain] = cycle;
        if (index >= 0 && index < pattern_length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, index)) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
              first_wrong_seen[chain] = scan_out[chain];
              first_wrong_expected[chain] = pattern_bit(chain, index);
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] == pattern_length[chain]) begin
        passed++;
        $display("PASS chain %0d: %0d flops, first 1 out after %0d cycles, %0d bits right",
                 chain, length[chain], one_seen[chain], compared[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, first 1 out %s, %0d of %0d bits wrong, first at cycle %0d (read %b, expected %b)",
                 chain, length[chain],
                 one_seen[chain] < 0 ? "never" : $sformatf("after %0d cycles", one_seen[chain]),
                 wrong[chain], compared[chain], first_wrong[chain], first_wrong_seen[chain],
                 first_wrong_expected[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
