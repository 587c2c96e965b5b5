// Pixel input stage with the line tag and the flat-field correction.
module fdc_slice_flat (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic [19:0] pix_data,
  input  logic [14:0] pix_tag,

  input  logic [8:0]  pair_index,
  input  logic [59:0] head_gains,

  output logic        p1_valid,
  output logic        p1_sol,
  output logic [1:0]  p1_illum,
  output logic        p1_label,
  output logic        p1_label_sol,    // first pair of a label line

  output logic        p4_valid,
  output logic        p4_sol,
  output logic [1:0]  p4_illum,
  output logic        p4_label,
  output logic [8:0]  p4_index,
  output logic [5:0]  p4_frac_b,
  output logic [5:0]  p4_frac_d,
  output logic [15:0] p4_pixels        // odd column in 15:8
);

  localparam logic [1:0] ILLUM_DF = 2'd1;

  // CLOCK GATES
  // Each stage loads only behind a valid pair, so its fields hold their last
  // values between pairs. The valid and start bits stay on the free clock.
  logic [4:1] stage_clk;
  logic [3:0] stage_valid;
  logic       p2_valid;
  logic       p3_valid;

  assign stage_valid = {p3_valid, p2_valid, p1_valid, pix_valid};

  for (genvar s = 1; s <= 4; s++) begin : g_gate
    fdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // STAGE 1
  // The ports go straight into flops at the pins
  logic [14:0] p1_tag;
  logic [8:0]  p1_index;
  logic [19:0] p1_raw;
  logic [59:0] p1_gains;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_sol   <= 1'b0;
    end else begin
      p1_valid <= pix_valid;
      p1_sol   <= pix_valid && pix_sol;
    end
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      p1_tag   <= '0;
      p1_index <= '0;
    end else begin
      p1_tag   <= pix_tag;
      p1_index <= pair_index;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    p1_raw   <= pix_data;
    p1_gains <= head_gains;
  end

  // LINE TAG
  logic [1:0] line_illum;
  logic       line_classify;
  logic [5:0] line_frac_b;
  logic [5:0] line_frac_d;
  logic       p1_classify;
  logic [5:0] p1_frac_b;
  logic [5:0] p1_frac_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_illum    <= 2'd3;
      line_classify <= 1'b0;
      line_frac_b   <= '0;
      line_frac_d   <= '0;
    end else if (p1_sol) begin
      line_illum    <= p1_tag[1:0];
      line_classify <= p1_tag[2];
      line_frac_b   <= p1_tag[8:3];
      line_frac_d   <= p1_tag[14:9];
    end
  end

  assign p1_illum     = p1_sol ? p1_tag[1:0] : line_illum;
  assign p1_classify  = p1_sol ? p1_tag[2] : line_classify;
  assign p1_frac_b    = p1_sol ? p1_tag[8:3] : line_frac_b;
  assign p1_frac_d    = p1_sol ? p1_tag[14:9] : line_frac_d;
  assign p1_label     = p1_illum == ILLUM_DF && p1_classify;
  assign p1_label_sol = p1_sol && p1_tag[1:0] == ILLUM_DF && p1_tag[2];

  // GAIN SELECT
  logic [9:0] gain_even;
  logic [9:0] gain_odd;

  always_comb begin
    case (p1_illum)
      2'd0: begin
        gain_even = p1_gains[9:0];
        gain_odd  = p1_gains[39:30];
      end
      2'd1: begin
        gain_even = p1_gains[19:10];
        gain_odd  = p1_gains[49:40];
      end
      default: begin
        gain_even = p1_gains[29:20];
        gain_odd  = p1_gains[59:50];
      end
    endcase
  end

  // STAGE 2
  logic       p2_sol;
  logic [1:0] p2_illum;
  logic       p2_label;
  logic [8:0] p2_index;
  logic [5:0] p2_frac_b;
  logic [5:0] p2_frac_d;
  logic [9:0] p2_raw_even, p2_raw_odd;
  logic [9:0] p2_gain_even, p2_gain_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_sol   <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_sol   <= p1_sol;
    end
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      p2_illum  <= 2'd3;
      p2_label  <= 1'b0;
      p2_index  <= '0;
      p2_frac_b <= '0;
      p2_frac_d <= '0;
    end else begin
      p2_illum  <= p1_illum;
      p2_label  <= p1_label;
      p2_index  <= p1_index;
      p2_frac_b <= p1_frac_b;
      p2_frac_d <= p1_frac_d;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    p2_raw_even  <= p1_raw[9:0];
    p2_raw_odd   <= p1_raw[19:10];
    p2_gain_even <= gain_even;
    p2_gain_odd  <= gain_odd;
  end

  // STAGE 3
  // The product is split at bit 5 of the gain so that each half fits a cycle
  logic        p3_sol;
  logic [1:0]  p3_illum;
  logic        p3_label;
  logic [8:0]  p3_index;
  logic [5:0]  p3_frac_b;
  logic [5:0]  p3_frac_d;
  logic [14:0] p3_low_even, p3_low_odd;
  logic [14:0] p3_high_even, p3_high_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_sol   <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_sol   <= p2_sol;
    end
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      p3_illum  <= 2'd3;
      p3_label  <= 1'b0;
      p3_index  <= '0;
      p3_frac_b <= '0;
      p3_frac_d <= '0;
    end else begin
      p3_illum  <= p2_illum;
      p3_label  <= p2_label;
      p3_index  <= p2_index;
      p3_frac_b <= p2_frac_b;
      p3_frac_d <= p2_frac_d;
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    p3_low_even  <= p2_raw_even * p2_gain_even[4:0];
    p3_low_odd   <= p2_raw_odd * p2_gain_odd[4:0];
    p3_high_even <= p2_raw_even * p2_gain_even[9:5];
    p3_high_odd  <= p2_raw_odd * p2_gain_odd[9:5];
  end

  // STAGE 4
  logic [10:0] scaled_even, scaled_odd;

  assign scaled_even = 11'(({6'd0, p3_low_even} + {1'b0, p3_high_even, 5'd0} + 21'd512) >> 10);
  assign scaled_odd  = 11'(({6'd0, p3_low_odd} + {1'b0, p3_high_odd, 5'd0} + 21'd512) >> 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_sol   <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
      p4_sol   <= p3_sol;
    end
  end

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      p4_illum  <= 2'd3;
      p4_label  <= 1'b0;
      p4_index  <= '0;
      p4_frac_b <= '0;
      p4_frac_d <= '0;
    end else begin
      p4_illum  <= p3_illum;
      p4_label  <= p3_label;
      p4_index  <= p3_index;
      p4_frac_b <= p3_frac_b;
      p4_frac_d <= p3_frac_d;
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    p4_pixels[7:0]  <= (scaled_even[10:8] != 3'd0) ? 8'd255 : scaled_even[7:0];
    p4_pixels[15:8] <= (scaled_odd[10:8] != 3'd0) ? 8'd255 : scaled_odd[7:0];
  end

`ifndef SYNTHESIS
  // Checks start once the reset has been seen, because from a random
  // power-up state the partition reset reaches the flops two edges late.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // Every line is 512 pairs, so a line always starts at pair 0
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (pix_valid && pix_sol) |-> pair_index == 9'd0);
`endif

endmodule
