// Record FIFO of 512 by 64 bits in two SRAMs, with an AXI4-Stream output stage.
module fdc_record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        record_valid,
  input  logic [63:0] record_data,     // bit 63 set for a LINE record
  output logic        run_refused,
  output logic        line_written,
  output logic        line_missed,

  output logic [63:0] rec_tdata,
  output logic        rec_tvalid,
  output logic        rec_tlast,
  input  logic        rec_tready
);

  // ADMISSION
  // A run needs three free entries, so that two always remain for LINE records.
  logic       is_line;
  logic [9:0] free_count;             // entries not yet taken, 0 to 512
  logic       accept;
  logic       issue;

  assign is_line = record_data[63];
  assign accept  = record_valid & (is_line ? (free_count != 10'd0) : (free_count >= 10'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count   <= 10'd512;
      run_refused  <= 1'b0;
      line_written <= 1'b0;
      line_missed  <= 1'b0;
    end else begin
      free_count   <= free_count - {9'd0, accept} + {9'd0, issue};
      run_refused  <= record_valid & ~is_line & ~accept;
      line_written <= record_valid & is_line & accept;
      line_missed  <= record_valid & is_line & ~accept;
    end
  end

  // WRITE PORT
  logic        write_en;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic [8:0]  write_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en   <= 1'b0;
      write_addr <= 9'd0;
      write_next <= 9'd0;
    end else begin
      write_en <= accept;
      if (accept) begin
        write_addr <= write_next;
        write_next <= write_next + 9'd1;
      end
    end
  end

  logic write_clk;

  fdc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= record_data;
  end

  // READ PORT
  // An entry becomes readable one cycle after its write reaches the macro,
  // so a read never meets a write to the same address.
  logic [9:0]  readable;
  logic [8:0]  read_addr;
  logic [1:0]  outstanding;           // issued and not yet taken by the sink
  logic        issued;
  logic [63:0] macro_data;
  logic        take;

  assign take  = rec_tvalid & rec_tready;
  assign issue = (readable != 10'd0) & (outstanding != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readable    <= 10'd0;
      read_addr   <= 9'd0;
      outstanding <= 2'd0;
      issued      <= 1'b0;
    end else begin
      readable    <= readable + {9'd0, write_en} - {9'd0, issue};
      read_addr   <= read_addr + {8'd0, issue};
      outstanding <= outstanding + {1'b0, issue} - {1'b0, take};
      issued      <= issue;
    end
  end

  fdc_sram_2p u_rec_lo (
    .clk     (clk),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data (write_data[31:0]),
    .rd_en   (issue),
    .rd_addr (read_addr),
    .rd_data (macro_data[31:0])
  );

  fdc_sram_2p u_rec_hi (
    .clk     (clk),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data (write_data[63:32]),
    .rd_en   (issue),
    .rd_addr (read_addr),
    .rd_data (macro_data[63:32])
  );

  // READ DATA REGISTER
  // Nothing but this flop follows the macro output in its cycle.
  logic        read_valid;
  logic [63:0] read_data;
  logic        move;
  logic        read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issued | (read_valid & ~move);
    end
  end

  fdc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // OUTPUT STAGE
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        output_clk;
  logic        spare_clk;

  assign move = read_valid & ~spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tvalid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!rec_tvalid || take) begin
        rec_tvalid  <= spare_valid | move;
        spare_valid <= 1'b0;
      end else if (move) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // The output gate opens on any waiting record, and the sink's ready stays
  // in the flops' own enable. The port input then never reaches a gate
  // enable, which is timed against the earlier clock at the gate.
  fdc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (spare_valid | move),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tdata <= 64'd0;
    end else if (!rec_tvalid || take) begin
      rec_tdata <= spare_valid ? spare_data : read_data;
    end
  end

  // The spare loads on every move, taken or not, to keep the sink's ready off
  // its enable.
  fdc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= read_data;
  end

  assign rec_tlast = rec_tdata[63];

endmodule
