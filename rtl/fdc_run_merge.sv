// Run records of all four slices, merged across slice edges, and line records.
module fdc_run_merge #(
  parameter int LABEL_DELAY = 12        // partition latency plus the input registers
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acq_start,

  // partition labels
  input  logic [3:0]  lbl_valid,
  input  logic [3:0]  lbl_sol,
  input  logic [15:0] lbl_class,

  // label line markers from the slicer, aligned with its pixel buses
  input  logic        label_last,
  input  logic        label_invalid,
  input  logic [15:0] label_number,

  // record FIFO
  output logic        record_push,
  output logic [63:0] record_data,
  input  logic        run_refused,
  input  logic        line_written,
  input  logic        line_missed,

  output logic [31:0] drop_count,
  output logic [15:0] line_count,

  // minimum run length
  input  logic [12:0] min_run,
  output logic [31:0] filter_count
);

  // INPUT REGISTERS
  logic [3:0]  label_valid_q;
  logic [3:0]  label_sol_q;
  logic [15:0] label_class_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_valid_q <= 4'd0;
      label_sol_q   <= 4'd0;
      label_class_q <= 16'd0;
    end else begin
      label_valid_q <= lbl_valid;
      label_sol_q   <= lbl_sol;
      label_class_q <= lbl_class;
    end
  end

  // LINE END MARKER
  logic [LABEL_DELAY-1:0] last_delay;
  logic [LABEL_DELAY-1:0] invalid_delay;
  logic                   line_end;
  logic                   line_end_invalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delay    <= '0;
      invalid_delay <= '0;
    end else begin
      last_delay    <= {last_delay[LABEL_DELAY-2:0], label_last};
      invalid_delay <= {invalid_delay[LABEL_DELAY-2:0], label_invalid};
    end
  end

  assign line_end         = last_delay[LABEL_DELAY-1];
  assign line_end_invalid = invalid_delay[LABEL_DELAY-1];

  // LINE NUMBER AND MINIMUM RUN LENGTH
  // Each label line is judged by the value in force when its first labels
  // arrive, so a write during a line applies from the next line on.
  logic [15:0] line_number;
  logic [12:0] min_line;
  logic        line_clk;

  fdc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (label_valid_q[0] & label_sol_q[0]),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= 16'd0;
      min_line    <= 13'd0;
    end else begin
      line_number <= label_number;
      min_line    <= min_run;
    end
  end

  // RUN ENCODERS AND QUEUES
  logic        close_valid [4][2];
  logic [22:0] close_run [4][2];
  logic [1:0]  first_class [4];
  logic [10:0] first_length [4];
  logic [1:0]  open_class [4];
  logic [9:0]  open_start [4];
  logic [10:0] open_length [4];
  logic        open_is_first [4];
  logic [1:0]  refused [4];
  logic        push_valid [4][2];
  logic [7:0]  close_filtered;
  logic [3:0]  head_valid;
  logic [22:0] head_run [4];
  logic [3:0]  pop;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    fdc_rle u_rle (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .lbl_valid     (label_valid_q[s]),
      .lbl_sol       (label_sol_q[s]),
      .lbl_class     (label_class_q[4*s+3:4*s]),
      .close_valid   (close_valid[s]),
      .close_run     (close_run[s]),
      .first_class   (first_class[s]),
      .first_length  (first_length[s]),
      .open_class    (open_class[s]),
      .open_start    (open_start[s]),
      .open_length   (open_length[s]),
      .open_is_first (open_is_first[s])
    );

    // A run shorter than the line's minimum takes no queue entry. Runs that
    // close inside a slice are never longer than 1,022 columns.
    for (genvar k = 0; k < 2; k++) begin : g_filter
      logic keep;

      assign keep                  = {2'd0, close_run[s][k][10:0]} >= min_line;
      assign push_valid[s][k]      = close_valid[s][k] & keep;
      assign close_filtered[2*s+k] = close_valid[s][k] & ~keep;
    end

    fdc_run_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push_valid (push_valid[s]),
      .push_run   (close_run[s]),
      .refused    (refused[s]),
      .head_valid (head_valid[s]),
      .head_run   (head_run[s]),
      .pop        (pop[s])
    );
  end

  // LINE END SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MERGE,
    SETTLE,
    LINE,
    ANSWER
  } state_t;

  state_t      state;
  logic [3:0]  wait_count;
  logic [3:0]  step;                  // candidate 0 to 7, first and last run of each slice
  logic        line_invalid;
  logic        queues_busy;

  assign queues_busy = (|head_valid) | push_valid[0][0] | push_valid[0][1] |
                       push_valid[1][0] | push_valid[1][1] |
                       push_valid[2][0] | push_valid[2][1] |
                       push_valid[3][0] | push_valid[3][1];

  // MERGE CANDIDATE
  logic [1:0]  slice;
  logic        candidate_skip;
  logic        candidate_edge;
  logic [1:0]  candidate_class;
  logic [11:0] candidate_start;
  logic [12:0] candidate_length;

  assign slice = step[2:1];

  always_comb begin
    candidate_edge   = ~step[0];
    candidate_skip   = step[0] & open_is_first[slice];
    candidate_class  = open_class[slice];
    candidate_start  = {slice, open_start[slice]};
    candidate_length = {2'd0, open_length[slice]};
    if (!step[0]) begin
      candidate_start = {slice, 10'd0};
      if (!open_is_first[slice]) begin
        candidate_class  = first_class[slice];
        candidate_length = {2'd0, first_length[slice]};
      end
    end
  end

  logic        carry_valid;
  logic [1:0]  carry_class;
  logic [11:0] carry_start;
  logic [12:0] carry_length;
  logic        joins;
  logic        emit;
  logic        carry_load;
  logic        carry_clk;

  assign joins = carry_valid & candidate_edge & (candidate_class == carry_class) &
                 (carry_class != 2'd0) & (step != 4'd0);
  assign emit  = (state == MERGE) & carry_valid & (carry_class != 2'd0) &
                 ((step == 4'd8) | (~candidate_skip & ~joins));

  assign carry_load = (state == MERGE) & (step != 4'd8) & ~candidate_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else if (state != MERGE) begin
      carry_valid <= 1'b0;
    end else if (carry_load) begin
      carry_valid <= 1'b1;
    end
  end

  fdc_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_load),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_class  <= 2'd0;
      carry_start  <= 12'd0;
      carry_length <= 13'd0;
    end else if (joins) begin
      carry_length <= carry_length + candidate_length;
    end else begin
      carry_class  <= candidate_class;
      carry_start  <= candidate_start;
      carry_length <= candidate_length;
    end
  end

  // LINE COUNTERS
  logic [15:0] drop_since_line;
  logic [7:0]  missed_since_line;
  logic        line_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      wait_count   <= 4'd0;
      step         <= 4'd0;
      line_invalid <= 1'b0;
      line_request <= 1'b0;
    end else begin
      line_request <= 1'b0;
      case (state)
        IDLE: begin
          if (line_end) begin
            state        <= DRAIN;
            wait_count   <= 4'd2;
            line_invalid <= line_end_invalid;
          end
        end
        DRAIN: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else if (!queues_busy) begin
            state <= MERGE;
            step  <= 4'd0;
          end
        end
        MERGE: begin
          step <= step + 4'd1;
          if (step == 4'd8) begin
            state      <= SETTLE;
            wait_count <= 4'd6;
          end
        end
        SETTLE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state        <= LINE;
            line_request <= 1'b1;
          end
        end
        LINE: begin
          state <= ANSWER;
        end
        default: begin
          if (line_written || line_missed) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ARBITER
  logic [1:0] turn;
  logic       grant_valid;
  logic [1:0] grant;

  always_comb begin
    grant_valid = 1'b0;
    grant       = turn;
    for (int k = 3; k >= 0; k--) begin
      if (head_valid[turn + 2'(k)]) begin
        grant_valid = 1'b1;
        grant       = turn + 2'(k);
      end
    end
  end

  always_comb begin
    pop = 4'd0;
    if (state != MERGE && grant_valid) begin
      pop[grant] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (grant_valid) begin
      turn <= grant + 2'd1;
    end
  end

  // RECORD STAGE
  logic [22:0] granted_run;
  logic        record_load;
  logic        record_valid;          // a record in the stage, before the length filter
  logic        record_clk;

  assign granted_run = head_run[grant];
  assign record_load = emit | line_request | ((state != MERGE) & grant_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_load;
    end
  end

  fdc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_data <= 64'd0;
    end else if (emit) begin
      record_data <= {2'b01, 4'd0, carry_class, carry_start, 3'd0, carry_length, 12'd0, line_number};
    end else if (line_request) begin
      record_data <= {2'b10, 11'd0, line_invalid, 2'd0, drop_since_line, missed_since_line, 8'd0, line_number};
    end else begin
      record_data <= {2'b01, 4'd0, granted_run[22:21], grant, granted_run[20:11], 3'd0,
                      2'd0, granted_run[10:0], 12'd0, line_number};
    end
  end

  // A RUN record is judged by the length that it carries, so a run across
  // slice edges is judged by its merged length. Runs from the queues were
  // judged on entry by the same value and always pass here.
  logic record_short;
  logic record_filtered;

  assign record_short    = (record_data[63:62] == 2'b01) & (record_data[40:28] < min_line);
  assign record_push     = record_valid & ~record_short;
  assign record_filtered = record_valid & record_short;

  // DROP COUNTING
  logic [1:0]  refused_q [4];
  logic        run_refused_q;
  logic [3:0]  drop_step;
  logic [16:0] drop_line_sum;
  logic [32:0] drop_total_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_q[0]  <= 2'd0;
      refused_q[1]  <= 2'd0;
      refused_q[2]  <= 2'd0;
      refused_q[3]  <= 2'd0;
      run_refused_q <= 1'b0;
      drop_step     <= 4'd0;
    end else begin
      refused_q[0]  <= refused[0];
      refused_q[1]  <= refused[1];
      refused_q[2]  <= refused[2];
      refused_q[3]  <= refused[3];
      run_refused_q <= run_refused;
      drop_step     <= {2'd0, refused_q[0]} + {2'd0, refused_q[1]} + {2'd0, refused_q[2]} +
                       {2'd0, refused_q[3]} + {3'd0, run_refused_q};
    end
  end

  // FILTER COUNTING
  logic [3:0]  filter_step;
  logic [32:0] filter_total_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_step <= 4'd0;
    end else begin
      filter_step <= 4'($countones({record_filtered, close_filtered}));
    end
  end

  logic filter_clk;

  assign filter_total_sum = {1'b0, filter_count} + {29'd0, filter_step};

  fdc_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (acq_start | (filter_step != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_count <= 32'd0;
    end else if (acq_start) begin
      filter_count <= 32'd0;
    end else begin
      filter_count <= filter_total_sum[32] ? 32'hFFFF_FFFF : filter_total_sum[31:0];
    end
  end

  logic drop_clk;

  assign drop_line_sum  = {1'b0, drop_since_line} + {13'd0, drop_step};
  assign drop_total_sum = {1'b0, drop_count} + {29'd0, drop_step};

  fdc_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (acq_start | (drop_step != 4'd0) | line_written | line_missed),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count        <= 32'd0;
      drop_since_line   <= 16'd0;
      missed_since_line <= 8'd0;
      line_count        <= 16'd0;
    end else begin
      // A start clears the counters of the acquisition, which then take this
      // cycle's refusals and line end. The fields of the next LINE record
      // carry on across it.
      if (acq_start) begin
        drop_count <= {28'd0, drop_step};
      end else begin
        drop_count <= drop_total_sum[32] ? 32'hFFFF_FFFF : drop_total_sum[31:0];
      end
      if (line_written) begin
        drop_since_line   <= 16'd0;
        missed_since_line <= 8'd0;
      end else begin
        drop_since_line <= drop_line_sum[16] ? 16'hFFFF : drop_line_sum[15:0];
        if (line_missed && missed_since_line != 8'hFF) begin
          missed_since_line <= missed_since_line + 8'd1;
        end
      end
      if (acq_start) begin
        line_count <= {15'd0, line_written | line_missed};
      end else if (line_written || line_missed) begin
        line_count <= line_count + 16'd1;
      end
    end
  end

endmodule
