// Bracket interpolation and the step features of a label pair.
module fdc_slice_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        p4_valid,
  input  logic        p4_sol,
  input  logic        p4_label,
  input  logic        p4_odd,
  input  logic [5:0]  p4_frac_b,
  input  logic [5:0]  p4_frac_d,
  input  logic [15:0] p4_pixels,

  output logic        p5_valid,
  output logic        p5_sol,
  output logic        p5_odd,
  input  logic [15:0] d0_pixels,
  input  logic [15:0] t_pixels,
  output logic [15:0] p5_t,

  output logic        p6_valid,
  output logic        p6_odd,
  input  logic [15:0] b0_pixels,
  input  logic [15:0] b1_pixels,
  output logic [15:0] p6_d,
  output logic [15:0] p6_d_step,        // |D1 - D0|

  output logic [15:0] p7_b,
  output logic [15:0] p7_b_step,        // |B1 - B0|
  output logic [15:0] p7_d
);

  // STAGE VALIDS
  logic p4_take;

  assign p4_take = p4_valid && p4_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
      p5_sol   <= 1'b0;
    end else begin
      p5_valid <= p4_take;
      p6_valid <= p5_valid;
      p5_sol   <= p4_take && p4_sol;
    end
  end

  // CLOCK GATES
  logic p5_clk, p6_clk, p7_clk;

  fdc_clock_gate u_gate_p5 (
    .clk         (clk),
    .enable      (p4_take),
    .test_enable (scan_en),
    .gated_clk   (p5_clk)
  );

  fdc_clock_gate u_gate_p6 (
    .clk         (clk),
    .enable      (p5_valid),
    .test_enable (scan_en),
    .gated_clk   (p6_clk)
  );

  fdc_clock_gate u_gate_p7 (
    .clk         (clk),
    .enable      (p6_valid),
    .test_enable (scan_en),
    .gated_clk   (p7_clk)
  );

  // STAGE 5
  logic [5:0]  p5_frac_b, p6_frac_b;
  logic [5:0]  p5_frac_d;
  logic [15:0] p5_d1;

  always_ff @(posedge p5_clk) begin
    p5_odd    <= p4_odd;
    p5_frac_b <= p4_frac_b;
    p5_frac_d <= p4_frac_d;
    p5_d1     <= p4_pixels;
  end

  assign p5_t = t_pixels;

  // DARK-FIELD INTERPOLATION
  // B0 + ((f * (B1 - B0) + 32) >>> 6) is computed as
  // ((64 - f) * B0 + f * B1 + 32) >> 6, which is equal and has no signed step.
  logic [6:0]  weight_d0;
  logic [14:0] sum_d [2];
  logic [8:0]  diff_d [2];
  logic [15:0] d_next, d_step_next;

  assign weight_d0 = 7'd64 - {1'b0, p5_frac_d};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sum_d[c]              = weight_d0 * d0_pixels[8*c +: 8] + p5_frac_d * p5_d1[8*c +: 8] + 15'd32;
      diff_d[c]             = {1'b0, p5_d1[8*c +: 8]} - {1'b0, d0_pixels[8*c +: 8]};
      d_next[8*c +: 8]      = sum_d[c][13:6];
      d_step_next[8*c +: 8] = diff_d[c][8] ? 8'(-diff_d[c]) : diff_d[c][7:0];
    end
  end

  always_ff @(posedge p6_clk) begin
    p6_odd    <= p5_odd;
    p6_frac_b <= p5_frac_b;
    p6_d      <= d_next;
    p6_d_step <= d_step_next;
  end

  // BRIGHT-FIELD INTERPOLATION
  logic [6:0]  weight_b0;
  logic [14:0] sum_b [2];
  logic [8:0]  diff_b [2];
  logic [15:0] b_next, b_step_next;

  assign weight_b0 = 7'd64 - {1'b0, p6_frac_b};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sum_b[c]              = weight_b0 * b0_pixels[8*c +: 8] + p6_frac_b * b1_pixels[8*c +: 8] + 15'd32;
      diff_b[c]             = {1'b0, b1_pixels[8*c +: 8]} - {1'b0, b0_pixels[8*c +: 8]};
      b_next[8*c +: 8]      = sum_b[c][13:6];
      b_step_next[8*c +: 8] = diff_b[c][8] ? 8'(-diff_b[c]) : diff_b[c][7:0];
    end
  end

  always_ff @(posedge p7_clk) begin
    p7_b      <= b_next;
    p7_b_step <= b_step_next;
    p7_d      <= p6_d;
  end

endmodule
