// Configuration port, shadow and active weight sets and the commit flag.
module fdc_slice_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic         cfg_gain_req,
  output logic         cfg_gain_we,
  output logic [9:0]   cfg_gain_column,
  output logic [29:0]  cfg_gain_wdata,
  input  logic         cfg_gain_done,
  input  logic [29:0]  cfg_gain_rdata,

  input  logic         label_sol,       // stage 1

  output logic [143:0] weights,         // w[k][f] at 48k + 8f, class k + 1
  output logic [56:0]  thresholds
);

  // REQUEST CAPTURE
  logic        busy;
  logic        posted;
  logic        start;
  logic        request_clk;
  logic        write;
  logic [11:0] addr;
  logic [31:0] wdata;

  assign start = cfg_req && !cfg_ack && !busy && !posted;

  fdc_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= cfg_we;
    addr  <= cfg_addr;
    wdata <= cfg_wdata;
  end

  // DECODE
  logic       is_gain;
  logic       is_weight_low;
  logic       is_weight_high;
  logic       is_threshold;
  logic       is_commit;
  logic       is_shadow;
  logic [1:0] weight_class;
  logic [1:0] threshold_class;

  assign is_gain         = addr[11:10] == 2'b00;
  assign is_weight_low   = addr[11:3] == 9'h080 && addr[2:0] <= 3'd5 && !addr[0];
  assign is_weight_high  = addr[11:3] == 9'h080 && addr[2:0] <= 3'd5 && addr[0];
  assign is_threshold    = addr >= 12'h408 && addr <= 12'h40A;
  assign is_commit       = addr == 12'h40C;
  assign is_shadow       = is_weight_low || is_weight_high || is_threshold;
  assign weight_class    = addr[2:1];
  assign threshold_class = addr[1:0];

  // COMMIT AND LOAD
  // A label line loads the shadows only when its first pair entered after the
  // COMMIT acknowledge, so the decision in stage 1 uses the flag as it was one
  // cycle earlier. A COMMIT acknowledged in that cycle stays pending. The copy
  // follows the pair down the pipeline, one group per stage.
  logic       pending;
  logic       pending_before;
  logic       commit_acked;
  logic       commit_set;
  logic       commit_set_before;
  logic       load;
  logic [9:2] load_stage;
  logic       load_block;

  assign commit_set = cfg_ack && commit_acked;
  assign load       = pending_before && label_sol;
  assign load_block = load || (load_stage != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending           <= 1'b0;
      pending_before    <= 1'b0;
      commit_set_before <= 1'b0;
      load_stage        <= '0;
    end else begin
      if (commit_set) begin
        pending <= 1'b1;
      end else if (load) begin
        pending <= commit_set_before;
      end
      pending_before    <= pending;
      commit_set_before <= commit_set;
      load_stage        <= {load_stage[8:2], load};
    end
  end

  // TRANSFER
  // A shadow write is acknowledged at once and lands one cycle later, unless a
  // load is under way, in which case it waits for the load to finish. A write
  // acknowledged after a label line's first pair entered is then never part
  // of that line's set. No new transfer starts while a write waits.
  logic register_done;
  logic shadow_write;

  assign register_done = busy && !is_gain;
  assign shadow_write  = posted && !load_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted <= 1'b0;
    end else if (register_done && write && is_shadow) begin
      posted <= 1'b1;
    end else if (shadow_write) begin
      posted <= 1'b0;
    end
  end

  assign cfg_gain_req    = busy && is_gain;
  assign cfg_gain_we     = write;
  assign cfg_gain_column = addr[9:0];
  assign cfg_gain_wdata  = wdata[29:0];

  // SHADOW SET
  logic        shadow_clk;
  logic [7:0]  shadow_weight [3][6];
  logic [18:0] shadow_threshold [3];

  fdc_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (shadow_write),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        for (int f = 0; f < 6; f++) begin
          shadow_weight[k][f] <= '0;
        end
        shadow_threshold[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (is_weight_low && weight_class == 2'(k)) begin
          for (int f = 0; f < 4; f++) begin
            shadow_weight[k][f] <= wdata[8*f +: 8];
          end
        end
        if (is_weight_high && weight_class == 2'(k)) begin
          shadow_weight[k][4] <= wdata[7:0];
          shadow_weight[k][5] <= wdata[15:8];
        end
        if (is_threshold && threshold_class == 2'(k)) begin
          shadow_threshold[k] <= wdata[18:0];
        end
      end
    end
  end

  // ACTIVE SET
  // Each group is copied in the cycle before its first use, in step with the
  // pair that loads it: w[k][0] in stage 5, w[k][2] and w[k][4] in 6,
  // w[k][1] and w[k][3] in 7, w[k][5] in 8 and the thresholds in 10.
  localparam int GROUPS = 5;
  localparam int GROUP_OF_FEATURE [6] = '{0, 2, 1, 2, 1, 3};

  logic [GROUPS-1:0] group_load;
  logic [GROUPS-1:0] group_clk;

  assign group_load = {load_stage[9], load_stage[7], load_stage[6], load_stage[5], load_stage[4]};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    fdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_load[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  for (genvar f = 0; f < 6; f++) begin : g_weight
    logic [7:0] active [3];

    always_ff @(posedge group_clk[GROUP_OF_FEATURE[f]] or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 3; k++) begin
          active[k] <= '0;
        end
      end else begin
        for (int k = 0; k < 3; k++) begin
          active[k] <= shadow_weight[k][f];
        end
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_class
      assign weights[48*k + 8*f +: 8] = active[k];
    end
  end

  always_ff @(posedge group_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      thresholds <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        thresholds[19*k +: 19] <= shadow_threshold[k];
      end
    end
  end

  // READ DATA
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    for (int k = 0; k < 3; k++) begin
      if (is_weight_low && weight_class == 2'(k)) begin
        register_rdata = {shadow_weight[k][3], shadow_weight[k][2], shadow_weight[k][1], shadow_weight[k][0]};
      end
      if (is_weight_high && weight_class == 2'(k)) begin
        register_rdata = {16'd0, shadow_weight[k][5], shadow_weight[k][4]};
      end
      if (is_threshold && threshold_class == 2'(k)) begin
        register_rdata = {{13{shadow_threshold[k][18]}}, shadow_threshold[k]};
      end
    end
    if (is_commit) begin
      register_rdata = {31'd0, pending};
    end
  end

  // ACKNOWLEDGE
  logic done;
  logic done_clk;

  assign done = register_done || (cfg_gain_req && cfg_gain_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy    <= 1'b0;
        cfg_ack <= 1'b1;
      end
    end
  end

  // READ DATA OUT
  fdc_clock_gate u_gate_done (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_acked <= 1'b0;
      cfg_rdata    <= '0;
    end else begin
      commit_acked <= write && is_commit;
      if (write) begin
        cfg_rdata <= '0;
      end else if (is_gain) begin
        cfg_rdata <= {2'b00, cfg_gain_rdata};
      end else begin
        cfg_rdata <= register_rdata;
      end
    end
  end

endmodule
