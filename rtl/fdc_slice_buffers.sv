// Line buffer writes, bank rotation and the read prefetch for label lines.
module fdc_slice_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        p1_valid,
  input  logic        p1_sol,
  input  logic [1:0]  p1_illum,
  input  logic        p1_label,

  input  logic        p4_valid,
  input  logic [1:0]  p4_illum,
  input  logic [8:0]  p4_index,
  input  logic [15:0] p4_pixels,

  input  logic        p5_take,         // label pair in stage 5
  input  logic        p5_odd,
  output logic [15:0] d0_pixels,
  output logic [15:0] t_pixels,
  input  logic        p6_take,
  input  logic        p6_odd,
  output logic [15:0] b0_pixels,
  output logic [15:0] b1_pixels,

  output logic [2:0]  wr_en,           // BF, DF, TR
  output logic [8:0]  wr_addr [3],
  output logic [31:0] wr_data [3],
  output logic [2:0]  rd_en,
  output logic [8:0]  rd_addr [3],
  input  logic [31:0] rd_data [3]
);

  localparam int BF = 0;
  localparam int DF = 1;
  localparam int TR = 2;

  // BANK ROTATION
  // Each line start flips its illumination's bank, so newest_bank always
  // names the bank of the last line started and the other bank the line before.
  logic [2:0] newest_bank;
  logic       p1_write_bank;
  logic       p2_write_bank;
  logic       p3_write_bank;
  logic       p4_write_bank;
  logic       p1_newest;

  always_comb begin
    case (p1_illum)
      2'd0:    p1_newest = newest_bank[BF];
      2'd1:    p1_newest = newest_bank[DF];
      default: p1_newest = newest_bank[TR];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_bank <= '0;
    end else if (p1_valid && p1_sol) begin
      for (int i = 0; i < 3; i++) begin
        if (p1_illum == 2'(i)) begin
          newest_bank[i] <= !p1_newest;
        end
      end
    end
  end

  assign p1_write_bank = p1_sol ? !p1_newest : p1_newest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_write_bank <= 1'b0;
      p3_write_bank <= 1'b0;
      p4_write_bank <= 1'b0;
    end else begin
      p2_write_bank <= p1_write_bank;
      p3_write_bank <= p2_write_bank;
      p4_write_bank <= p3_write_bank;
    end
  end

  // WORD PACKING
  logic        pack_enable;
  logic        pack_clk;
  logic [15:0] pack_pixels;

  assign pack_enable = p4_valid && p4_illum != 2'd3 && !p4_index[0];

  fdc_clock_gate u_gate_pack (
    .clk         (clk),
    .enable      (pack_enable),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_pixels <= p4_pixels;
  end

  // WRITE PORTS
  // Macro enables take a synchronous clear, as in the gain table
  logic [2:0] write_port;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      write_port[i] = p4_valid && p4_illum == 2'(i) && p4_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      wr_en <= write_port;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_write
    logic        write_clk;
    logic [8:0]  addr;
    logic [31:0] data;

    fdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_port[i]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      addr <= {p4_write_bank, p4_index[8:1]};
      data <= {p4_pixels, pack_pixels};
    end

    assign wr_addr[i] = addr;
    assign wr_data[i] = data;
  end

  // READ SEQUENCER
  // One word holds two pairs. For each word the sequencer reads B0, D0 and T
  // in one cycle and B1 in the next, so the BF port reads in every cycle at
  // the full pair rate. The first word is read straight from stage 1 and
  // lands exactly when the first pair needs it. D0 and T are taken in stage 5
  // and B0 and B1 in stage 6, each side with its own count of words taken.
  logic       start;
  logic       active;
  logic       second;
  logic [7:0] word;
  logic [1:0] slot;
  logic       b1_bank, d0_bank, t_bank;
  logic [2:0] issued;
  logic [2:0] popped;
  logic [2:0] popped_early;
  logic [2:0] in_queue;
  logic       issue_first;
  logic       issue_second;
  logic       pop;
  logic       pop_early;

  assign start        = p1_valid && p1_sol && p1_label;
  assign in_queue     = issued - popped;
  assign issue_first  = start || (active && !second && in_queue < 3'd4);
  assign issue_second = !start && active && second;
  assign pop          = p6_take && p6_odd;
  assign pop_early    = p5_take && p5_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      second       <= 1'b0;
      word         <= '0;
      slot         <= '0;
      b1_bank      <= 1'b0;
      d0_bank      <= 1'b0;
      t_bank       <= 1'b0;
      issued       <= '0;
      popped       <= '0;
      popped_early <= '0;
    end else begin
      if (start) begin
        active  <= 1'b1;
        word    <= '0;
        b1_bank <= newest_bank[BF];
        d0_bank <= newest_bank[DF];
        t_bank  <= newest_bank[TR];
      end else if (issue_second) begin
        word <= word + 8'd1;
        if (word == 8'd255) begin
          active <= 1'b0;
        end
      end
      if (issue_first) begin
        second <= 1'b1;
        slot   <= issued[1:0];
        issued <= issued + 3'd1;
      end else if (issue_second) begin
        second <= 1'b0;
      end
      if (pop) begin
        popped <= popped + 3'd1;
      end
      if (pop_early) begin
        popped_early <= popped_early + 3'd1;
      end
    end
  end

  // READ PORTS
  // A read never meets a write of the same word. A label line reads the two
  // stored BF banks and the stored DF and TR banks, and writes only the other
  // DF bank. The BF line before it can still be writing its last words while
  // the first words are read, and a line after it starts writing at word 0
  // while the last words are read.
  logic       first_b1_bank, first_d0_bank, first_t_bank;
  logic [7:0] first_word;

  assign first_b1_bank = start ? newest_bank[BF] : b1_bank;
  assign first_d0_bank = start ? newest_bank[DF] : d0_bank;
  assign first_t_bank  = start ? newest_bank[TR] : t_bank;
  assign first_word    = start ? 8'd0 : word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= '0;
    end else begin
      rd_en[BF] <= issue_first || issue_second;
      rd_en[DF] <= issue_first;
      rd_en[TR] <= issue_first;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_first) begin
      rd_addr[BF] <= {!first_b1_bank, first_word};
      rd_addr[DF] <= {first_d0_bank, first_word};
      rd_addr[TR] <= {first_t_bank, first_word};
    end else if (issue_second) begin
      rd_addr[BF] <= {b1_bank, word};
    end
  end

  // READ TAGS
  logic       tag0_valid, tag1_valid, tag2_valid;
  logic       tag0_second, tag1_second, tag2_second;
  logic [1:0] tag0_slot, tag1_slot, tag2_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag0_valid  <= 1'b0;
      tag1_valid  <= 1'b0;
      tag2_valid  <= 1'b0;
      tag0_second <= 1'b0;
      tag1_second <= 1'b0;
      tag2_second <= 1'b0;
      tag0_slot   <= '0;
      tag1_slot   <= '0;
      tag2_slot   <= '0;
    end else begin
      tag0_valid  <= issue_first || issue_second;
      tag0_second <= issue_second;
      tag0_slot   <= issue_first ? issued[1:0] : slot;
      tag1_valid  <= tag0_valid;
      tag1_second <= tag0_second;
      tag1_slot   <= tag0_slot;
      tag2_valid  <= tag1_valid;
      tag2_second <= tag1_second;
      tag2_slot   <= tag1_slot;
    end
  end

  // OUTPUT FLOPS AT THE MACROS
  // DF and TR are read with the first word only, so they take a gate of their own
  logic        bf_clk;
  logic        df_tr_clk;
  logic [31:0] bf_word, df_word, tr_word;

  fdc_clock_gate u_gate_bf_word (
    .clk         (clk),
    .enable      (tag1_valid),
    .test_enable (scan_en),
    .gated_clk   (bf_clk)
  );

  fdc_clock_gate u_gate_df_tr_word (
    .clk         (clk),
    .enable      (tag1_valid && !tag1_second),
    .test_enable (scan_en),
    .gated_clk   (df_tr_clk)
  );

  always_ff @(posedge bf_clk) begin
    bf_word <= rd_data[BF];
  end

  always_ff @(posedge df_tr_clk) begin
    df_word <= rd_data[DF];
    tr_word <= rd_data[TR];
  end

  // WORD QUEUE
  logic [31:0] queue_b0 [4];
  logic [31:0] queue_b1 [4];
  logic [31:0] queue_d0 [4];
  logic [31:0] queue_t  [4];

  for (genvar s = 0; s < 4; s++) begin : g_queue
    logic        first_clk;
    logic        second_clk;
    logic [31:0] b0, b1, d0, t;

    fdc_clock_gate u_gate_first (
      .clk         (clk),
      .enable      (tag2_valid && !tag2_second && tag2_slot == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    fdc_clock_gate u_gate_second (
      .clk         (clk),
      .enable      (tag2_valid && tag2_second && tag2_slot == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      b0 <= bf_word;
      d0 <= df_word;
      t  <= tr_word;
    end

    always_ff @(posedge second_clk) begin
      b1 <= bf_word;
    end

    assign queue_b0[s] = b0;
    assign queue_b1[s] = b1;
    assign queue_d0[s] = d0;
    assign queue_t[s]  = t;
  end

  assign d0_pixels = p5_odd ? queue_d0[popped_early[1:0]][31:16] : queue_d0[popped_early[1:0]][15:0];
  assign t_pixels  = p5_odd ? queue_t[popped_early[1:0]][31:16] : queue_t[popped_early[1:0]][15:0];
  assign b0_pixels = p6_odd ? queue_b0[popped[1:0]][31:16] : queue_b0[popped[1:0]][15:0];
  assign b1_pixels = p6_odd ? queue_b1[popped[1:0]][31:16] : queue_b1[popped[1:0]][15:0];

`ifndef SYNTHESIS
  // Checks start once the reset has been seen, because from a random
  // power-up state the partition reset reaches the flops two edges late.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // Queue fill for the checks below
  logic [3:0] filled_first;
  logic [3:0] filled_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled_first  <= '0;
      filled_second <= '0;
    end else begin
      if (tag2_valid && !tag2_second) begin
        filled_first[tag2_slot] <= 1'b1;
      end
      if (tag2_valid && tag2_second) begin
        filled_second[tag2_slot] <= 1'b1;
      end
      if (pop) begin
        filled_first[popped[1:0]]  <= 1'b0;
        filled_second[popped[1:0]] <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) p5_take |-> filled_first[popped_early[1:0]]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) p6_take |-> filled_first[popped[1:0]] && filled_second[popped[1:0]]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (tag2_valid && !tag2_second) |-> !filled_first[tag2_slot]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (tag2_valid && tag2_second) |-> !filled_second[tag2_slot]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) start |-> !active);

  for (genvar i = 0; i < 3; i++) begin : g_collision
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(wr_en[i] && rd_en[i] && wr_addr[i] == rd_addr[i]));
  end
`endif

endmodule
