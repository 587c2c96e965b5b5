// Eight-entry asynchronous FIFO from the camera clock into the core clock.
module fdc_cam_fifo #(
  parameter int WIDTH = 82
) (
  input  logic             scan_en,

  // camera side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,    // other side in reset, synchronized
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  // core side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_en,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] storage [8];
  logic [3:0]       write_gray;
  logic [3:0]       read_gray;

  // WRITE SIDE
  logic [3:0] write_ptr;
  logic [3:0] write_ptr_next;
  logic [3:0] read_gray_sync;

  assign write_ptr_next = write_ptr + 4'd1;
  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr  <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_clear) begin
      write_ptr  <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_en) begin
      write_ptr  <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // ENTRY CLOCKS
  logic [7:0] entry_clk;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    fdc_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_en & (write_ptr[2:0] == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= write_data;
    end

    assign storage[e] = entry;
  end

  fdc_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // READ SIDE
  // The write pointer passes one flop more than the clear level, so a pointer
  // that a camera reset has zeroed arrives no earlier than the clear. The
  // clear has priority here, and the slicer pops no beat while it is high.
  logic [3:0] read_ptr;
  logic [3:0] read_ptr_next;
  logic [3:0] write_gray_meta;
  logic [3:0] write_gray_sync;

  fdc_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_meta)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_sync <= 4'd0;
    end else if (read_clear) begin
      write_gray_sync <= 4'd0;
    end else begin
      write_gray_sync <= write_gray_meta;
    end
  end

  assign read_ptr_next = read_ptr + 4'd1;
  assign read_valid = (read_gray != write_gray_sync);
  assign read_data  = storage[read_ptr[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr  <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_clear) begin
      read_ptr  <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_en && read_valid) begin
      read_ptr  <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

endmodule
