// Restoring divider that gives an eight-bit quotient, one bit a cycle.
module fdc_divider #(
  parameter int WIDTH = 41
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [WIDTH-1:0] numerator,   // must be below 256 * divisor
  input  logic [WIDTH-1:0] divisor,
  output logic             done,
  output logic [7:0]       quotient
);

  logic [WIDTH-1:0] remainder;
  logic [WIDTH-1:0] shifted;
  logic [WIDTH:0]   difference;
  logic [3:0]       steps_left;
  logic             busy;

  assign difference = {1'b0, remainder} - {1'b0, shifted};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy) begin
      busy <= (steps_left != 4'd1);
      done <= (steps_left == 4'd1);
    end else begin
      done <= 1'b0;
    end
  end

  // DATAPATH
  logic data_clk;

  fdc_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 4'd0;
      quotient   <= 8'd0;
      remainder  <= '0;
      shifted    <= '0;
    end else if (start) begin
      steps_left <= 4'd8;
      quotient   <= 8'd0;
      remainder  <= numerator;
      shifted    <= divisor << 7;
    end else begin
      quotient <= {quotient[6:0], ~difference[WIDTH]};
      if (!difference[WIDTH]) begin
        remainder <= difference[WIDTH-1:0];
      end
      shifted    <= shifted >> 1;
      steps_left <= steps_left - 4'd1;
    end
  end

endmodule
