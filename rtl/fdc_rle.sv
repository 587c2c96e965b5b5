// Run-length encoder for the labels of one slice.
module fdc_rle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lbl_valid,
  input  logic        lbl_sol,
  input  logic [3:0]  lbl_class,

  // closed runs, class 0 and the first run of the line left out
  output logic        close_valid [2],
  output logic [22:0] close_run [2],   // {class, start, length}

  // state at line end, steady until the next line starts
  output logic [1:0]  first_class,
  output logic [10:0] first_length,
  output logic [1:0]  open_class,
  output logic [9:0]  open_start,
  output logic [10:0] open_length,
  output logic        open_is_first
);

  logic [9:0] column;                 // even column of this pair

  // FIRST LABEL OF THE PAIR
  logic [1:0]  label_even;
  logic [1:0]  label_odd;
  logic        same_even;
  logic [1:0]  even_class;
  logic [9:0]  even_start;
  logic [10:0] even_length;
  logic        even_first;
  logic        even_close;

  assign label_even = lbl_class[1:0];
  assign label_odd  = lbl_class[3:2];
  assign same_even  = ~lbl_sol & (label_even == open_class);
  assign even_close = ~lbl_sol & ~same_even;

  always_comb begin
    if (lbl_sol) begin
      even_class  = label_even;
      even_start  = 10'd0;
      even_length = 11'd1;
      even_first  = 1'b1;
    end else if (same_even) begin
      even_class  = open_class;
      even_start  = open_start;
      even_length = open_length + 11'd1;
      even_first  = open_is_first;
    end else begin
      even_class  = label_even;
      even_start  = column;
      even_length = 11'd1;
      even_first  = 1'b0;
    end
  end

  // SECOND LABEL OF THE PAIR
  logic same_odd;
  logic label_clk;

  assign same_odd = (label_odd == even_class);

  fdc_clock_gate u_gate (
    .clk         (clk),
    .enable      (lbl_valid),
    .test_enable (scan_en),
    .gated_clk   (label_clk)
  );

  always_ff @(posedge label_clk or negedge rst_n) begin
    if (!rst_n) begin
      column        <= 10'd0;
      open_class    <= 2'd0;
      open_start    <= 10'd0;
      open_length   <= 11'd0;
      open_is_first <= 1'b0;
      first_class   <= 2'd0;
      first_length  <= 11'd0;
    end else begin
      column <= lbl_sol ? 10'd2 : column + 10'd2;
      if (same_odd) begin
        open_class    <= even_class;
        open_start    <= even_start;
        open_length   <= even_length + 11'd1;
        open_is_first <= even_first;
      end else begin
        open_class    <= label_odd;
        open_start    <= lbl_sol ? 10'd1 : column + 10'd1;
        open_length   <= 11'd1;
        open_is_first <= 1'b0;
      end
      if (even_close && open_is_first) begin
        first_class  <= open_class;
        first_length <= open_length;
      end
      if (!same_odd && even_first) begin
        first_class  <= even_class;
        first_length <= even_length;
      end
    end
  end

  // CLOSED RUNS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid[0] <= 1'b0;
      close_valid[1] <= 1'b0;
    end else begin
      close_valid[0] <= lbl_valid & even_close & ~open_is_first & (open_class != 2'd0);
      close_valid[1] <= lbl_valid & ~same_odd & ~even_first & (even_class != 2'd0);
    end
  end

  // A closed run is read only with its valid bit, which needs a label pair,
  // so the run words load on the same gated clock.
  always_ff @(posedge label_clk) begin
    close_run[0] <= {open_class, open_start, open_length};
    close_run[1] <= {even_class, even_start, even_length};
  end

endmodule
