// Class scores, threshold compare and winner select for a label pair.
module fdc_slice_classify (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         p5_valid,
  input  logic         p5_sol,
  input  logic [15:0]  p5_t,
  input  logic [15:0]  p6_d,
  input  logic [15:0]  p6_d_step,
  input  logic [15:0]  p7_b,
  input  logic [15:0]  p7_b_step,
  input  logic [15:0]  p7_d,

  input  logic [143:0] weights,         // w[k][f] at 48k + 8f, class k + 1
  input  logic [56:0]  thresholds,      // th[k] at 19k

  output logic         lbl_valid,
  output logic         lbl_sol,
  output logic [3:0]   lbl_class
);

  // STAGE VALIDS
  logic p6_valid, p7_valid, p8_valid, p9_valid, p10_valid;
  logic p6_sol, p7_sol, p8_sol, p9_sol, p10_sol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p6_valid  <= 1'b0;
      p7_valid  <= 1'b0;
      p8_valid  <= 1'b0;
      p9_valid  <= 1'b0;
      p10_valid <= 1'b0;
      lbl_valid <= 1'b0;
      p6_sol    <= 1'b0;
      p7_sol    <= 1'b0;
      p8_sol    <= 1'b0;
      p9_sol    <= 1'b0;
      p10_sol   <= 1'b0;
      lbl_sol   <= 1'b0;
    end else begin
      p6_valid  <= p5_valid;
      p7_valid  <= p6_valid;
      p8_valid  <= p7_valid;
      p9_valid  <= p8_valid;
      p10_valid <= p9_valid;
      lbl_valid <= p10_valid;
      p6_sol    <= p5_sol;
      p7_sol    <= p6_sol;
      p8_sol    <= p7_sol;
      p9_sol    <= p8_sol;
      p10_sol   <= p9_sol;
      lbl_sol   <= p10_sol;
    end
  end

  // CLOCK GATES
  logic [10:6] stage_clk;
  logic [9:5]  stage_valid;

  assign stage_valid = {p9_valid, p8_valid, p7_valid, p6_valid, p5_valid};

  for (genvar s = 6; s <= 10; s++) begin : g_gate
    fdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // WEIGHTS
  logic signed [7:0]  weight [3][6];
  logic signed [18:0] threshold [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int f = 0; f < 6; f++) begin
        weight[k][f] = weights[48*k + 8*f +: 8];
      end
      threshold[k] = thresholds[19*k +: 19];
    end
  end

  // Each stage adds one product as its feature becomes ready: T in stage 5,
  // D and |D1 - D0| in 6, B and |B1 - B0| in 7, |B - D| in 8.
  function automatic logic signed [16:0] product(input logic signed [7:0] w, input logic [7:0] x);
    return w * $signed({1'b0, x});
  endfunction

  // STAGE 6
  logic signed [16:0] p6_sum_a [2][3];

  always_ff @(posedge stage_clk[6]) begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 3; k++) begin
        p6_sum_a[c][k] <= product(weight[k][0], p5_t[8*c +: 8]);
      end
    end
  end

  // STAGE 7
  logic signed [17:0] p7_sum_a [2][3];
  logic signed [16:0] p7_sum_b [2][3];

  always_ff @(posedge stage_clk[7]) begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 3; k++) begin
        p7_sum_a[c][k] <= 18'(p6_sum_a[c][k]) + 18'(product(weight[k][2], p6_d[8*c +: 8]));
        p7_sum_b[c][k] <= product(weight[k][4], p6_d_step[8*c +: 8]);
      end
    end
  end

  // STAGE 8
  logic signed [18:0] p8_sum_a [2][3];
  logic signed [17:0] p8_sum_b [2][3];
  logic [7:0]         p8_gap [2];
  logic [8:0]         gap [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      gap[c] = {1'b0, p7_b[8*c +: 8]} - {1'b0, p7_d[8*c +: 8]};
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    for (int c = 0; c < 2; c++) begin
      p8_gap[c] <= gap[c][8] ? 8'(-gap[c]) : gap[c][7:0];
      for (int k = 0; k < 3; k++) begin
        p8_sum_a[c][k] <= 19'(p7_sum_a[c][k]) + 19'(product(weight[k][1], p7_b[8*c +: 8]));
        p8_sum_b[c][k] <= 18'(p7_sum_b[c][k]) + 18'(product(weight[k][3], p7_b_step[8*c +: 8]));
      end
    end
  end

  // STAGE 9
  logic signed [18:0] p9_sum_a [2][3];
  logic signed [17:0] p9_sum_b [2][3];

  always_ff @(posedge stage_clk[9]) begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 3; k++) begin
        p9_sum_a[c][k] <= p8_sum_a[c][k] + 19'(product(weight[k][5], p8_gap[c]));
        p9_sum_b[c][k] <= p8_sum_b[c][k];
      end
    end
  end

  // STAGE 10
  logic signed [18:0] p10_score [2][3];

  always_ff @(posedge stage_clk[10]) begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 3; k++) begin
        p10_score[c][k] <= p9_sum_a[c][k] + 19'(p9_sum_b[c][k]);
      end
    end
  end

  // WINNER
  // The lower class wins a tie, so a class beats only strictly higher scores
  // of the classes below it.
  logic [1:0] winner [2];
  logic       above [2][3];
  logic       first_ge_second [2];
  logic       first_ge_third [2];
  logic       second_ge_third [2];
  logic       win [2][3];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 3; k++) begin
        above[c][k] = p10_score[c][k] > threshold[k];
      end
      first_ge_second[c] = p10_score[c][0] >= p10_score[c][1];
      first_ge_third[c]  = p10_score[c][0] >= p10_score[c][2];
      second_ge_third[c] = p10_score[c][1] >= p10_score[c][2];
      win[c][0] = above[c][0] && (!above[c][1] || first_ge_second[c]) && (!above[c][2] || first_ge_third[c]);
      win[c][1] = above[c][1] && (!above[c][0] || !first_ge_second[c]) && (!above[c][2] || second_ge_third[c]);
      win[c][2] = above[c][2] && (!above[c][0] || !first_ge_third[c]) && (!above[c][1] || !second_ge_third[c]);
      if (win[c][0]) begin
        winner[c] = 2'd1;
      end else if (win[c][1]) begin
        winner[c] = 2'd2;
      end else if (win[c][2]) begin
        winner[c] = 2'd3;
      end else begin
        winner[c] = 2'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lbl_class <= '0;
    end else if (p10_valid) begin
      lbl_class <= {winner[1], winner[0]};
    end
  end

endmodule
