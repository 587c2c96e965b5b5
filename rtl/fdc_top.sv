// Top level of the fusion and defect-classification block.
module fdc_top (
  input  logic        clk_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_core_n,      // also synchronous for the partitions
  /* verilator lint_on SYNCASYNCNET */
  input  logic        clk_cam,
  input  logic        rst_cam_n,
  input  logic [79:0] cam_data,
  input  logic        cam_valid,

  output logic [63:0] rec_tdata,
  output logic        rec_tvalid,
  output logic        rec_tlast,
  input  logic        rec_tready,

  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        enc_a,
  input  logic        enc_b,
  output logic        trig_line,
  output logic [2:0]  trig_strobe,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic slice_rst_n;
  logic cam_rst_n;
  logic ahb_rst_n;

  fdc_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // The partitions see their reset change only on a clock edge, which keeps
  // the SRAM controls inside them clean.
  fdc_reset_sync #(.ASYNC_ASSERT(1'b0)) u_slice_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (slice_rst_n)
  );

  fdc_reset_sync u_cam_reset (
    .clk       (clk_cam),
    .rst_in_n  (rst_cam_n),
    .scan_mode (scan_mode),
    .rst_out_n (cam_rst_n)
  );

  fdc_reset_sync u_ahb_reset (
    .clk       (clk_ahb),
    .rst_in_n  (rst_ahb_n),
    .scan_mode (scan_mode),
    .rst_out_n (ahb_rst_n)
  );

  // RESET LEVELS ACROSS DOMAINS
  logic core_in_reset_cam;
  logic cam_in_reset_core;
  logic core_in_reset_ahb;
  logic ahb_in_reset_core;

  fdc_sync #(.RESET_VALUE(1'b1)) u_core_level_cam (
    .clk   (clk_cam),
    .rst_n (cam_rst_n),
    .d     (~core_rst_n),
    .q     (core_in_reset_cam)
  );

  fdc_sync #(.RESET_VALUE(1'b1)) u_cam_level_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (~cam_rst_n),
    .q     (cam_in_reset_core)
  );

  // Not reset with the fabric, so the slave sees the real core state in the
  // first transfer after its own reset.
  fdc_sync #(.RESET_VALUE(1'b1)) u_core_level_ahb (
    .clk   (clk_ahb),
    .rst_n (1'b1),
    .d     (~core_rst_n),
    .q     (core_in_reset_ahb)
  );

  fdc_sync #(.RESET_VALUE(1'b1)) u_ahb_level_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (~ahb_rst_n),
    .q     (ahb_in_reset_core)
  );

  // CAMERA
  logic        fifo_write;
  logic [81:0] fifo_write_data;
  logic        fifo_full;
  logic        excess_toggle;
  logic        overflow_toggle;
  logic        beat_valid;
  logic [81:0] beat_data;
  logic        beat_pop;

  fdc_cam_rx u_cam_rx (
    .clk             (clk_cam),
    .rst_n           (cam_rst_n),
    .scan_en         (scan_en),
    .core_in_reset   (core_in_reset_cam),
    .cam_data        (cam_data),
    .cam_valid       (cam_valid),
    .fifo_full       (fifo_full),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_write_data),
    .excess_toggle   (excess_toggle),
    .overflow_toggle (overflow_toggle)
  );

  fdc_cam_fifo u_cam_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_cam),
    .write_rst_n (cam_rst_n),
    .write_clear (core_in_reset_cam),
    .write_en    (fifo_write),
    .write_data  (fifo_write_data),
    .full        (fifo_full),
    .read_clk    (clk_core),
    .read_rst_n  (core_rst_n),
    .read_clear  (cam_in_reset_core),
    .read_en     (beat_pop),
    .read_valid  (beat_valid),
    .read_data   (beat_data)
  );

  // REGISTERS
  logic        req_toggle;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] core_rdata;
  logic [3:0]  cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_ack;
  logic [31:0] cfg_rdata [4];
  logic        dropped_line;
  logic        extra_line;
  logic        acq;
  logic        acq_start;
  logic [15:0] trig_period;
  logic [15:0] cam_window;
  logic [23:0] position_count;
  logic [15:0] line_count;
  logic [31:0] drop_count;
  logic [12:0] min_run;
  logic [31:0] filter_count;

  fdc_ahb_slave u_ahb_slave (
    .clk           (clk_ahb),
    .rst_n         (ahb_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_in_reset (core_in_reset_ahb),
    .ack_toggle    (ack_toggle),
    .core_rdata    (core_rdata),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata)
  );

  fdc_regs u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ahb_in_reset    (ahb_in_reset_core),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .rdata           (core_rdata),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cam_in_reset    (cam_in_reset_core),
    .excess_toggle   (excess_toggle),
    .overflow_toggle (overflow_toggle),
    .dropped_line    (dropped_line),
    .extra_line      (extra_line),
    .acq             (acq),
    .acq_start       (acq_start),
    .trig_period     (trig_period),
    .cam_window      (cam_window),
    .position_count  (position_count),
    .line_count      (line_count),
    .drop_count      (drop_count),
    .min_run         (min_run),
    .filter_count    (filter_count)
  );

  // SEQUENCER
  logic        trigger;
  logic [1:0]  trigger_illum;
  logic [2:0]  trigger_index;
  logic        trigger_bracket;
  logic [15:0] trigger_group;
  logic        fraction_valid;
  logic [2:0]  fraction_index;
  logic [5:0]  fraction_bf;
  logic [5:0]  fraction_df;

  fdc_sequencer u_sequencer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enc_a           (enc_a),
    .enc_b           (enc_b),
    .acq             (acq),
    .acq_start       (acq_start),
    .trig_period     (trig_period),
    .trig_line       (trig_line),
    .trig_strobe     (trig_strobe),
    .trigger         (trigger),
    .trigger_illum   (trigger_illum),
    .trigger_index   (trigger_index),
    .trigger_bracket (trigger_bracket),
    .trigger_group   (trigger_group),
    .fraction_valid  (fraction_valid),
    .fraction_index  (fraction_index),
    .fraction_bf     (fraction_bf),
    .fraction_df     (fraction_df),
    .position_count  (position_count)
  );

  // SLICER
  logic        pix_valid;
  logic        pix_sol;
  logic [79:0] pix_data;
  logic [14:0] pix_tag;
  logic        label_last;
  logic        label_invalid;
  logic [15:0] label_number;

  fdc_slicer u_slicer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_pop        (beat_pop),
    .cam_in_reset    (cam_in_reset_core),
    .acq             (acq),
    .acq_start       (acq_start),
    .cam_window      (cam_window),
    .trigger         (trigger),
    .trigger_illum   (trigger_illum),
    .trigger_index   (trigger_index),
    .trigger_bracket (trigger_bracket),
    .trigger_group   (trigger_group),
    .fraction_valid  (fraction_valid),
    .fraction_index  (fraction_index),
    .fraction_bf     (fraction_bf),
    .fraction_df     (fraction_df),
    .pix_valid       (pix_valid),
    .pix_sol         (pix_sol),
    .pix_data        (pix_data),
    .pix_tag         (pix_tag),
    .label_last      (label_last),
    .label_invalid   (label_invalid),
    .label_number    (label_number),
    .dropped_line    (dropped_line),
    .extra_line      (extra_line)
  );

  // PARTITION CLOCKS
  logic [3:0] slice_clk;

  fdc_partition_clock u_partition_clock (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .slice_rst_n (slice_rst_n),
    .scan_en     (scan_en),
    .pix_valid   (pix_valid),
    .cfg_req     (cfg_req),
    .slice_clk   (slice_clk)
  );

  // PARTITIONS
  logic [3:0]  lbl_valid;
  logic [3:0]  lbl_sol;
  logic [15:0] lbl_class;
  logic [3:0]  chain_0;               // scan chain j between slice 0 and 1
  logic [3:0]  chain_1;
  logic [3:0]  chain_2;
  logic [3:0]  chain_3;

  fdc_slice u_slice0 (
    .clk       (slice_clk[0]),
    .rst_n     (slice_rst_n),
    .pix_valid (pix_valid),
    .pix_sol   (pix_sol),
    .pix_data  (pix_data[19:0]),
    .pix_tag   (pix_tag),
    .lbl_valid (lbl_valid[0]),
    .lbl_sol   (lbl_sol[0]),
    .lbl_class (lbl_class[3:0]),
    .cfg_req   (cfg_req[0]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (chain_0)
  );

  fdc_slice u_slice1 (
    .clk       (slice_clk[1]),
    .rst_n     (slice_rst_n),
    .pix_valid (pix_valid),
    .pix_sol   (pix_sol),
    .pix_data  (pix_data[39:20]),
    .pix_tag   (pix_tag),
    .lbl_valid (lbl_valid[1]),
    .lbl_sol   (lbl_sol[1]),
    .lbl_class (lbl_class[7:4]),
    .cfg_req   (cfg_req[1]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (chain_0),
    .scan_out  (chain_1)
  );

  fdc_slice u_slice2 (
    .clk       (slice_clk[2]),
    .rst_n     (slice_rst_n),
    .pix_valid (pix_valid),
    .pix_sol   (pix_sol),
    .pix_data  (pix_data[59:40]),
    .pix_tag   (pix_tag),
    .lbl_valid (lbl_valid[2]),
    .lbl_sol   (lbl_sol[2]),
    .lbl_class (lbl_class[11:8]),
    .cfg_req   (cfg_req[2]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (chain_1),
    .scan_out  (chain_2)
  );

  fdc_slice u_slice3 (
    .clk       (slice_clk[3]),
    .rst_n     (slice_rst_n),
    .pix_valid (pix_valid),
    .pix_sol   (pix_sol),
    .pix_data  (pix_data[79:60]),
    .pix_tag   (pix_tag),
    .lbl_valid (lbl_valid[3]),
    .lbl_sol   (lbl_sol[3]),
    .lbl_class (lbl_class[15:12]),
    .cfg_req   (cfg_req[3]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (chain_2),
    .scan_out  (chain_3)
  );

  // Chains 4 and 5 hold only the top's own flops, which are stitched later.
  assign scan_out = {2'b00, chain_3};

  // RUNS AND RECORDS
  logic        record_valid;
  logic [63:0] record_data;
  logic        run_refused;
  logic        line_written;
  logic        line_missed;

  fdc_run_merge u_run_merge (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .acq_start     (acq_start),
    .lbl_valid     (lbl_valid),
    .lbl_sol       (lbl_sol),
    .lbl_class     (lbl_class),
    .label_last    (label_last),
    .label_invalid (label_invalid),
    .label_number  (label_number),
    .record_push   (record_valid),
    .record_data   (record_data),
    .run_refused   (run_refused),
    .line_written  (line_written),
    .line_missed   (line_missed),
    .drop_count    (drop_count),
    .line_count    (line_count),
    .min_run       (min_run),
    .filter_count  (filter_count)
  );

  fdc_record_fifo u_record_fifo (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_data  (record_data),
    .run_refused  (run_refused),
    .line_written (line_written),
    .line_missed  (line_missed),
    .rec_tdata    (rec_tdata),
    .rec_tvalid   (rec_tvalid),
    .rec_tlast    (rec_tlast),
    .rec_tready   (rec_tready)
  );

  // Burst type, protection and the low transfer type bit are not decoded,
  // and chains 4 and 5 have no flops in front of them yet.
  logic unused;

  assign unused = ^{ahb_hburst, ahb_hprot, ahb_htrans[0], scan_in[5:4]};

endmodule
