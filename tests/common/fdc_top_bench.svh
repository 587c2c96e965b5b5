  logic [79:0] cam_data = '0;
  logic        cam_valid = 1'b0;
  wire  [63:0] rec_tdata;
  wire         rec_tvalid;
  wire         rec_tlast;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        enc_a = 1'b0;
  logic        enc_b = 1'b0;
  wire         trig_line;
  wire  [2:0]  trig_strobe;
  wire  [5:0]  scan_out;

  // The including bench declares the clocks and resets. The slave is the
  // only one on the bus, so its HREADYOUT is the bus HREADY.
  fdc_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cam       (clk_cam),
    .rst_cam_n     (rst_cam_n),
    .cam_data      (cam_data),
    .cam_valid     (cam_valid),
    .rec_tdata     (rec_tdata),
    .rec_tvalid    (rec_tvalid),
    .rec_tlast     (rec_tlast),
    .rec_tready    (1'b1),
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .enc_a         (enc_a),
    .enc_b         (enc_b),
    .trig_line     (trig_line),
    .trig_strobe   (trig_strobe),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out)
  );

  // AHB PHASES
  // The bench chooses the moment and waits for HREADYOUT, these set the bus
  task automatic ahb_address(input logic write, input logic [15:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic ahb_data(input logic write, input logic [31:0] data);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = write ? data : 32'd0;
  endtask
