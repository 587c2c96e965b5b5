// Gain table port with a prefetch queue that runs ahead of the pixel stream.
module fdc_slice_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pix_valid,
  output logic [8:0]  pair_index,      // pair that enters next
  output logic [59:0] head_gains,      // odd column in 59:30, even in 29:0

  input  logic        cfg_gain_req,
  input  logic        cfg_gain_we,
  input  logic [9:0]  cfg_gain_column,
  input  logic [29:0] cfg_gain_wdata,
  output logic        cfg_gain_done,
  output logic [29:0] cfg_gain_rdata,

  output logic        sram_en,
  output logic        sram_we,
  output logic [8:0]  sram_addr,
  output logic [63:0] sram_wdata,
  output logic [63:0] sram_wmask,
  input  logic [59:0] sram_rdata        // both columns, without the pad bits
);

  localparam int DEPTH = 8;

  // PREFETCH CREDIT
  logic [8:0] fetch_addr;
  logic [8:0] ahead;
  logic       fetch;

  assign ahead = fetch_addr - pair_index;
  assign fetch = (ahead < 9'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= '0;
      fetch_addr <= '0;
    end else begin
      if (pix_valid) begin
        pair_index <= pair_index + 9'd1;
      end
      if (fetch) begin
        fetch_addr <= fetch_addr + 9'd1;
      end
    end
  end

  // CONFIGURATION SLOT
  logic       cfg_inflight;
  logic [1:0] patch_wait;
  logic       cfg_issue;

  assign cfg_issue = cfg_gain_req && !cfg_inflight && !fetch && (!cfg_gain_we || patch_wait == 2'd0);

  // SRAM CONTROL
  // MEN and WEN come from flops with a synchronous clear. rst_n is asserted and
  // released on the clock, so both pins change only just after an edge and the
  // macro never sees a cut access, which keeps the gains through a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_en <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_en <= fetch || cfg_issue;
      sram_we <= !fetch && cfg_issue && cfg_gain_we;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      sram_addr <= fetch_addr;
    end else if (cfg_issue) begin
      sram_addr <= cfg_gain_column[9:1];
    end
  end

  // GAIN WRITE
  logic        gain_write;
  logic        write_clk;
  logic        column_odd;
  logic [29:0] write_gain;
  logic [8:0]  patch_addr;
  logic        patch_odd;
  logic [29:0] patch_gain;

  assign gain_write = cfg_issue && cfg_gain_we;

  fdc_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (gain_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    column_odd <= cfg_gain_column[0];
    write_gain <= cfg_gain_wdata;
    patch_gain <= cfg_gain_wdata;
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_addr <= '0;
      patch_odd  <= 1'b0;
    end else begin
      patch_addr <= cfg_gain_column[9:1];
      patch_odd  <= cfg_gain_column[0];
    end
  end

  assign sram_wdata = {2'b00, write_gain, 2'b00, write_gain};
  assign sram_wmask = column_odd ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  // READ TAGS
  // A read lands in the macro's output flop two edges after its control flop.
  logic        tag0_valid, tag1_valid, tag2_valid;
  logic        tag0_cfg, tag1_cfg, tag2_cfg;
  logic [8:0]  tag0_addr, tag1_addr, tag2_addr;
  logic        tag0_odd, tag1_odd, tag2_odd;
  logic [59:0] read_word;              // registered at the macro

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag0_valid <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag0_cfg   <= 1'b0;
      tag1_cfg   <= 1'b0;
      tag2_cfg   <= 1'b0;
      tag0_addr  <= '0;
      tag1_addr  <= '0;
      tag2_addr  <= '0;
      tag0_odd   <= 1'b0;
      tag1_odd   <= 1'b0;
      tag2_odd   <= 1'b0;
    end else begin
      tag0_valid <= fetch || (cfg_issue && !cfg_gain_we);
      tag0_cfg   <= !fetch;
      tag0_addr  <= fetch ? fetch_addr : cfg_gain_column[9:1];
      tag0_odd   <= cfg_gain_column[0];
      tag1_valid <= tag0_valid;
      tag1_cfg   <= tag0_cfg;
      tag1_addr  <= tag0_addr;
      tag1_odd   <= tag0_odd;
      tag2_valid <= tag1_valid;
      tag2_cfg   <= tag1_cfg;
      tag2_addr  <= tag1_addr;
      tag2_odd   <= tag1_odd;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= sram_rdata;
  end

  // CONFIGURATION HANDSHAKE
  logic write_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_issued <= 1'b0;
      cfg_inflight <= 1'b0;
      patch_wait   <= '0;
    end else begin
      write_issued <= cfg_issue && cfg_gain_we;
      if (cfg_issue) begin
        cfg_inflight <= 1'b1;
      end else if (cfg_gain_done) begin
        cfg_inflight <= 1'b0;
      end
      if (cfg_issue && cfg_gain_we) begin
        patch_wait <= 2'd3;
      end else if (patch_wait != 2'd0) begin
        patch_wait <= patch_wait - 2'd1;
      end
    end
  end

  assign cfg_gain_done  = write_issued || (tag2_valid && tag2_cfg);
  assign cfg_gain_rdata = tag2_odd ? read_word[59:30] : read_word[29:0];

  // WRITE PATCH
  // A word fetched before a gain write can still sit in the queue or in the
  // macro's pipeline. The last write is kept and laid over every matching
  // entry, and the next gain write waits three cycles until all older reads
  // have landed.
  logic patch_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_valid <= 1'b0;
    end else if (gain_write) begin
      patch_valid <= 1'b1;
    end
  end

  // PREFETCH QUEUE
  logic [59:0] slot_gains [DEPTH];
  logic [8:0]  slot_addr  [DEPTH];
  logic [59:0] next_gains [DEPTH];
  logic [8:0]  next_addr  [DEPTH];
  logic [DEPTH-1:0] slot_load;
  logic        fill;

  assign fill = tag2_valid && !tag2_cfg;

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      next_gains[s] = slot_gains[s];
      next_addr[s]  = slot_addr[s];
      slot_load[s]  = 1'b0;
      if (fill && tag2_addr[2:0] == 3'(s)) begin
        next_gains[s] = read_word;
        next_addr[s]  = tag2_addr;
        slot_load[s]  = 1'b1;
      end
      if (patch_valid && next_addr[s] == patch_addr) begin
        if (patch_odd) begin
          next_gains[s][59:30] = patch_gain;
        end else begin
          next_gains[s][29:0] = patch_gain;
        end
        slot_load[s] = 1'b1;
      end
    end
  end

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic        slot_clk;
    logic [59:0] gains;
    logic [8:0]  addr;

    fdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        addr <= 9'(s);
      end else begin
        addr <= next_addr[s];
      end
    end

    always_ff @(posedge slot_clk) begin
      gains <= next_gains[s];
    end

    assign slot_gains[s] = gains;
    assign slot_addr[s]  = addr;
  end

  assign head_gains = slot_gains[pair_index[2:0]];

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

  // The head entry must hold the word of the pair that takes it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    pix_valid |-> (slot_addr[pair_index[2:0]] == pair_index && ahead != 9'd0 && !(tag0_valid && !tag0_cfg && tag0_addr == pair_index) && !(tag1_valid && !tag1_cfg && tag1_addr == pair_index) && !(tag2_valid && !tag2_cfg && tag2_addr == pair_index)));
`endif

endmodule
