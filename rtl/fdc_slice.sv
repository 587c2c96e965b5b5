// One 1,024-column slice of the fusion and defect classifier.
module fdc_slice #(
  parameter int LANES = 2
) (
  input  logic                clk,
  // verilator lint_off SYNCASYNCNET
  input  logic                rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic                pix_valid,
  input  logic                pix_sol,
  input  logic [10*LANES-1:0] pix_data,
  input  logic [14:0]         pix_tag,

  output logic                lbl_valid,
  output logic                lbl_sol,
  output logic [2*LANES-1:0]  lbl_class,

  input  logic                cfg_req,
  input  logic                cfg_we,
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,

  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                scan_mode,
  input  logic [3:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]          scan_out
);

  // Only two lanes are built. Any other value names a module that does not
  // exist, so elaboration stops here.
  if (LANES != 2) begin : g_lanes_not_built
    fdc_slice_needs_two_lanes u_stop ();
  end

  // Chains are stitched in the layout flow
  assign scan_out = 4'd0;

  // INTERNAL SIGNALS
  logic         label_sol;
  logic [8:0]   pair_index;
  logic [59:0]  head_gains;
  logic         cfg_gain_req;
  logic         cfg_gain_we;
  logic [9:0]   cfg_gain_column;
  logic [29:0]  cfg_gain_wdata;
  logic         cfg_gain_done;
  logic [29:0]  cfg_gain_rdata;
  logic         gain_en;
  logic         gain_we;
  logic [8:0]   gain_addr;
  logic [63:0]  gain_wdata;
  logic [63:0]  gain_wmask;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  gain_rdata;             // 63:62 and 31:30 are never written
  // verilator lint_on UNUSEDSIGNAL
  logic         p1_valid, p1_sol, p1_label;
  logic [1:0]   p1_illum;
  logic         p4_valid, p4_sol, p4_label;
  logic [1:0]   p4_illum;
  logic [8:0]   p4_index;
  logic [5:0]   p4_frac_b, p4_frac_d;
  logic [15:0]  p4_pixels;
  logic         p5_valid, p5_sol, p5_odd;
  logic         p6_valid, p6_odd;
  logic [15:0]  b0_pixels, b1_pixels, d0_pixels, t_pixels;
  logic [15:0]  p5_t, p6_d, p6_d_step, p7_b, p7_b_step, p7_d;
  logic [143:0] weights;
  logic [56:0]  thresholds;
  logic [2:0]   buf_wr_en;
  logic [8:0]   buf_wr_addr [3];
  logic [31:0]  buf_wr_data [3];
  logic [2:0]   buf_rd_en;
  logic [8:0]   buf_rd_addr [3];
  logic [31:0]  buf_rd_data [3];

  // CONFIGURATION
  fdc_slice_cfg u_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_gain_req    (cfg_gain_req),
    .cfg_gain_we     (cfg_gain_we),
    .cfg_gain_column (cfg_gain_column),
    .cfg_gain_wdata  (cfg_gain_wdata),
    .cfg_gain_done   (cfg_gain_done),
    .cfg_gain_rdata  (cfg_gain_rdata),
    .label_sol       (label_sol),
    .weights         (weights),
    .thresholds      (thresholds)
  );

  // GAIN TABLE
  fdc_slice_gain u_prefetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pix_valid       (pix_valid),
    .pair_index      (pair_index),
    .head_gains      (head_gains),
    .cfg_gain_req    (cfg_gain_req),
    .cfg_gain_we     (cfg_gain_we),
    .cfg_gain_column (cfg_gain_column),
    .cfg_gain_wdata  (cfg_gain_wdata),
    .cfg_gain_done   (cfg_gain_done),
    .cfg_gain_rdata  (cfg_gain_rdata),
    .sram_en         (gain_en),
    .sram_we         (gain_we),
    .sram_addr       (gain_addr),
    .sram_wdata      (gain_wdata),
    .sram_wmask      (gain_wmask),
    .sram_rdata      ({gain_rdata[61:32], gain_rdata[29:0]})
  );

  fdc_sram_1p u_gain (
    .clk   (clk),
    .en    (gain_en),
    .we    (gain_we),
    .addr  (gain_addr),
    .wdata (gain_wdata),
    .wmask (gain_wmask),
    .rdata (gain_rdata)
  );

  // FLAT-FIELD
  fdc_slice_flat u_flat (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pix_valid    (pix_valid),
    .pix_sol      (pix_sol),
    .pix_data     (pix_data),
    .pix_tag      (pix_tag),
    .pair_index   (pair_index),
    .head_gains   (head_gains),
    .p1_valid     (p1_valid),
    .p1_sol       (p1_sol),
    .p1_illum     (p1_illum),
    .p1_label     (p1_label),
    .p1_label_sol (label_sol),
    .p4_valid     (p4_valid),
    .p4_sol       (p4_sol),
    .p4_illum     (p4_illum),
    .p4_label     (p4_label),
    .p4_index     (p4_index),
    .p4_frac_b    (p4_frac_b),
    .p4_frac_d    (p4_frac_d),
    .p4_pixels    (p4_pixels)
  );

  // LINE BUFFERS
  fdc_slice_buffers u_linebuf (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p1_valid  (p1_valid),
    .p1_sol    (p1_sol),
    .p1_illum  (p1_illum),
    .p1_label  (p1_label),
    .p4_valid  (p4_valid),
    .p4_illum  (p4_illum),
    .p4_index  (p4_index),
    .p4_pixels (p4_pixels),
    .p5_take   (p5_valid),
    .p5_odd    (p5_odd),
    .d0_pixels (d0_pixels),
    .t_pixels  (t_pixels),
    .p6_take   (p6_valid),
    .p6_odd    (p6_odd),
    .b0_pixels (b0_pixels),
    .b1_pixels (b1_pixels),
    .wr_en     (buf_wr_en),
    .wr_addr   (buf_wr_addr),
    .wr_data   (buf_wr_data),
    .rd_en     (buf_rd_en),
    .rd_addr   (buf_rd_addr),
    .rd_data   (buf_rd_data)
  );

  fdc_sram_2p u_buf_bf (
    .clk     (clk),
    .wr_en   (buf_wr_en[0]),
    .wr_addr (buf_wr_addr[0]),
    .wr_data (buf_wr_data[0]),
    .rd_en   (buf_rd_en[0]),
    .rd_addr (buf_rd_addr[0]),
    .rd_data (buf_rd_data[0])
  );

  fdc_sram_2p u_buf_df (
    .clk     (clk),
    .wr_en   (buf_wr_en[1]),
    .wr_addr (buf_wr_addr[1]),
    .wr_data (buf_wr_data[1]),
    .rd_en   (buf_rd_en[1]),
    .rd_addr (buf_rd_addr[1]),
    .rd_data (buf_rd_data[1])
  );

  fdc_sram_2p u_buf_tr (
    .clk     (clk),
    .wr_en   (buf_wr_en[2]),
    .wr_addr (buf_wr_addr[2]),
    .wr_data (buf_wr_data[2]),
    .rd_en   (buf_rd_en[2]),
    .rd_addr (buf_rd_addr[2]),
    .rd_data (buf_rd_data[2])
  );

  // INTERPOLATION
  fdc_slice_interp u_interp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .p4_valid  (p4_valid),
    .p4_sol    (p4_sol),
    .p4_label  (p4_label),
    .p4_odd    (p4_index[0]),
    .p4_frac_b (p4_frac_b),
    .p4_frac_d (p4_frac_d),
    .p4_pixels (p4_pixels),
    .p5_valid  (p5_valid),
    .p5_sol    (p5_sol),
    .p5_odd    (p5_odd),
    .d0_pixels (d0_pixels),
    .t_pixels  (t_pixels),
    .p5_t      (p5_t),
    .p6_valid  (p6_valid),
    .p6_odd    (p6_odd),
    .b0_pixels (b0_pixels),
    .b1_pixels (b1_pixels),
    .p6_d      (p6_d),
    .p6_d_step (p6_d_step),
    .p7_b      (p7_b),
    .p7_b_step (p7_b_step),
    .p7_d      (p7_d)
  );

  // CLASSIFIER
  fdc_slice_classify u_classify (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .p5_valid   (p5_valid),
    .p5_sol     (p5_sol),
    .p5_t       (p5_t),
    .p6_d       (p6_d),
    .p6_d_step  (p6_d_step),
    .p7_b       (p7_b),
    .p7_b_step  (p7_b_step),
    .p7_d       (p7_d),
    .weights    (weights),
    .thresholds (thresholds),
    .lbl_valid  (lbl_valid),
    .lbl_sol    (lbl_sol),
    .lbl_class  (lbl_class)
  );

endmodule
