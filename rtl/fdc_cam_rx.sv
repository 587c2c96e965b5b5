// Camera beat capture and burst framing in the camera clock domain.
module fdc_cam_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_in_reset,   // synchronized, clears like a reset
  input  logic [79:0] cam_data,
  input  logic        cam_valid,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [81:0] fifo_data,       // {last, first, beat}
  output logic        excess_toggle,
  output logic        overflow_toggle
);

  // PIN REGISTERS
  logic        pin_valid;
  logic [79:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cam_valid & ~core_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= cam_data;
  end

  // BURST FRAMING
  logic       in_burst;
  logic [9:0] beat_count;             // beats taken in this burst
  logic       beat_accept;
  logic       beat_excess;

  assign beat_excess = pin_valid & in_burst & (beat_count == 10'd512);
  assign beat_accept = pin_valid & ~beat_excess;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst   <= 1'b0;
      beat_count <= 10'd0;
    end else if (core_in_reset) begin
      in_burst   <= 1'b0;
      beat_count <= 10'd0;
    end else if (!pin_valid) begin
      in_burst   <= 1'b0;
      beat_count <= 10'd0;
    end else if (!in_burst) begin
      in_burst   <= 1'b1;
      beat_count <= 10'd1;
    end else if (beat_accept) begin
      beat_count <= beat_count + 10'd1;
    end
  end

  // HOLD STAGE
  // A beat waits here for one cycle, so that it can be marked as the last of
  // its burst once the next cycle shows whether the burst goes on.
  logic        hold_valid;
  logic        hold_first;
  logic [79:0] hold_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_first <= 1'b0;
    end else if (core_in_reset) begin
      hold_valid <= 1'b0;
      hold_first <= 1'b0;
    end else begin
      hold_valid <= beat_accept;
      hold_first <= beat_accept & ~in_burst;
    end
  end

  logic hold_clk;

  fdc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= pin_data;
  end

  // FIFO WRITE
  assign fifo_write = hold_valid & ~fifo_full;
  assign fifo_data  = {~(beat_accept & in_burst), hold_first, hold_data};

  // EVENTS TO THE CORE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excess_toggle   <= 1'b0;
      overflow_toggle <= 1'b0;
    end else if (core_in_reset) begin
      excess_toggle   <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (beat_excess) begin
        excess_toggle <= ~excess_toggle;
      end
      if (hold_valid && fifo_full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

endmodule
