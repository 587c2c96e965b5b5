// Clock gates ahead of the partition clock pins, with a hold after the last work.
module fdc_partition_clock #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic       clk,
  input  logic       rst_n,           // core reset, asynchronous
  input  logic       slice_rst_n,     // partition reset, synchronous
  input  logic       scan_en,
  input  logic       pix_valid,
  input  logic [3:0] cfg_req,
  output logic [3:0] slice_clk
);

  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);
  localparam logic [COUNT_WIDTH-1:0] HOLD = COUNT_WIDTH'(HOLD_CYCLES);

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic                   busy;
    logic [COUNT_WIDTH-1:0] hold;     // edges still owed after the last busy cycle

    // The partition takes pix_valid and cfg_req at the next edge, so they
    // open the gate in their own cycle, ahead of the hold.
    assign busy = ~slice_rst_n | pix_valid | cfg_req[k];

    // The hold starts full from the core reset, which asserts two edges
    // ahead of the partition reset.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold <= HOLD;
      end else if (busy) begin
        hold <= HOLD;
      end else if (hold != '0) begin
        hold <= hold - 1'b1;
      end
    end

    fdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (busy | (hold != '0)),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[k])
    );
  end

endmodule
