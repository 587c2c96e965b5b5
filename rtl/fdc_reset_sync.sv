// Reset synchronizer, asserted at once or on the clock, released on the clock.
module fdc_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    // Both edges follow the clock, so flops behind this reset change only
    // after a clock edge, which keeps SRAM controls inside their timed window.
    always_ff @(posedge clk) begin
      stage1 <= rst_in_n;
      stage2 <= stage1;
    end
  end

  // Scan mode hands the reset straight to the port
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
