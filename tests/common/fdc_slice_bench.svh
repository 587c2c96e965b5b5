  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_sol = 1'b0;
  logic [19:0] pix_data = '0;
  logic [14:0] pix_tag = '0;
  wire         lbl_valid;
  wire         lbl_sol;
  wire  [3:0]  lbl_class;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [3:0]  scan_out;

  fdc_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_sol   (pix_sol),
    .pix_data  (pix_data),
    .pix_tag   (pix_tag),
    .lbl_valid (lbl_valid),
    .lbl_sol   (lbl_sol),
    .lbl_class (lbl_class),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // CONFIGURATION PORT
  // The bench chooses the moment, these set the port
  task automatic cfg_request(input logic write, input logic [11:0] address, input logic [31:0] data);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
  endtask

  task automatic cfg_release;
    cfg_req = 1'b0;
  endtask
