module fdc_top_encoder (
  input  logic       clk,
  input  logic [7:0] mode,     // bit 7 backwards, 6:0 core cycles per step, 0 stops
  output logic       enc_a,
  output logic       enc_b,
  output int         count
);

  int counter = 0;
  int phase = 0;

  initial begin
    enc_a = 1'b0;
    enc_b = 1'b0;
    count = 0;
  end

  // Up is 00, 10, 11, 01 on (enc_a, enc_b).
  always @(negedge clk) begin
    if (counter < 1023)
      counter = counter + 1;
    if (mode[6:0] != 0 && counter >= int'(mode[6:0])) begin
      counter = 0;
      if (mode[7]) begin
        phase = phase - 1;
        count = count - 1;
      end else begin
        phase = phase + 1;
        count = count + 1;
      end
      enc_a = (phase & 3) == 1 || (phase & 3) == 2;
      enc_b = (phase & 3) == 2 || (phase & 3) == 3;
    end
  end

endmodule
