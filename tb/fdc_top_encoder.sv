module fdc_top_encoder (
  input  logic       clk,
  input  logic [7:0] mode,     // bit 7 backwards, 6:0 core cycles per step, 0 stops
  output logic       enc_a,
  output logic       enc_b,
  output int         count
);

  int counter = 0;
  int phase = 0;
  int left = -1;               // steps before the encoder stops, -1 for no limit

  initial begin
    enc_a = 1'b0;
    enc_b = 1'b0;
    count = 0;
  end

  // Up is 00, 10, 11, 01 on (enc_a, enc_b).
  always @(negedge clk) begin
    if (counter < 1023)
      counter = counter + 1;
    if (mode[6:0] != 0 && counter >= int'(mode[6:0]) && left != 0) begin
      counter = 0;
      if (left > 0)
        left = left - 1;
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

  // PLACED STEPS
  // The first step comes at the delay-th falling edge after the call, then
  // one every interval edges, steps of them in all (0 for no limit). The
  // interval must be that of the mode from the same edge on.
  function automatic void place(int interval, int delay, int steps);
    counter = interval - delay;
    left = steps > 0 ? steps : -1;
  endfunction

  // Steps on in the mode's direction to the next 00 of the inputs and stops there
  function automatic void rest();
    left = mode[7] ? phase & 3 : (4 - (phase & 3)) & 3;
  endfunction

  function automatic void free();
    left = -1;
  endfunction

endmodule
