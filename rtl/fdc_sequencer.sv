// Encoder position, line triggers and bracket fractions.
module fdc_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enc_a,
  input  logic        enc_b,

  input  logic        acq,
  input  logic        acq_start,
  input  logic [15:0] trig_period,

  output logic        trig_line,
  output logic [2:0]  trig_strobe,

  // trigger fields, held until the next trigger
  output logic        trigger,
  output logic [1:0]  trigger_illum,
  output logic [2:0]  trigger_index,
  output logic        trigger_bracket,
  output logic [15:0] trigger_group,

  output logic        fraction_valid,
  output logic [2:0]  fraction_index,
  output logic [5:0]  fraction_bf,
  output logic [5:0]  fraction_df,

  output logic [23:0] position_count
);

  localparam logic [1:0] ILLUM_BF = 2'd0;
  localparam logic [1:0] ILLUM_DF = 2'd1;
  localparam logic [1:0] ILLUM_TR = 2'd2;

  // ENCODER DECODE
  logic [1:0] encoder;                // {b, a}
  logic [1:0] encoder_prev;
  logic [1:0] settle;
  logic       step_seen;
  logic       step_up_seen;
  logic       step;                   // registered, one cycle after the change
  logic       step_up;
  logic [31:0] now;
  logic [31:0] step_time;             // t1
  logic [31:0] step_time_prev;        // t0
  logic        last_up;
  logic [1:0]  step_count;            // saturates at 2

  fdc_sync #(.WIDTH(2)) u_encoder_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({enc_b, enc_a}),
    .q     (encoder)
  );

  // The synchronizer leaves reset at 00, so its first change shows only the
  // input levels. Changes are counted once it has filled.
  assign step_seen    = (settle == 2'd3) & ((encoder[0] ^ encoder_prev[0]) ^ (encoder[1] ^ encoder_prev[1]));
  assign step_up_seen = encoder[0] ^ encoder_prev[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle       <= 2'd0;
      encoder_prev <= 2'd0;
      step         <= 1'b0;
      step_up      <= 1'b0;
      now          <= 32'd0;
    end else begin
      now          <= now + 32'd1;
      encoder_prev <= encoder;
      step         <= step_seen;
      step_up      <= step_up_seen;
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
    end
  end

  // ENCODER STEP
  logic step_clk;

  fdc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_count <= 24'd0;
      step_time      <= 32'd0;
      step_time_prev <= 32'd0;
      last_up        <= 1'b0;
      step_count     <= 2'd0;
    end else begin
      position_count <= step_up ? position_count + 24'd1 : position_count - 24'd1;
      step_time      <= now;
      step_time_prev <= step_time;
      last_up        <= step_up;
      if (step_count != 2'd2) begin
        step_count <= step_count + 2'd1;
      end
    end
  end

  // TRIGGER TIMING
  logic [15:0] period_count;
  logic        trigger_next;
  logic [1:0]  illum_next;
  logic [3:0]  strobe_left;
  logic [2:0]  index_next;
  logic [2:0]  triggers_seen;         // saturates at 4
  logic [15:0] df_count;

  assign trigger_next = acq & ~acq_start & (period_count == 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= 16'd0;
    end else if (acq_start) begin
      period_count <= trig_period - 16'd2;
    end else if (trigger_next) begin
      period_count <= trig_period - 16'd1;
    end else if (period_count != 16'd0) begin
      period_count <= period_count - 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger <= 1'b0;
    end else begin
      trigger <= trigger_next;
    end
  end

  // TRIGGER FIELDS
  // trigger_next is never set with acq_start, so the gate opens for one or
  // the other.
  logic trigger_clk;

  fdc_clock_gate u_trigger_gate (
    .clk         (clk),
    .enable      (acq_start | trigger_next),
    .test_enable (scan_en),
    .gated_clk   (trigger_clk)
  );

  always_ff @(posedge trigger_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_illum   <= ILLUM_BF;
      trigger_index   <= 3'd0;
      trigger_bracket <= 1'b0;
      trigger_group   <= 16'd0;
      illum_next      <= ILLUM_BF;
      index_next      <= 3'd0;
      triggers_seen   <= 3'd0;
      df_count        <= 16'd0;
    end else if (acq_start) begin
      illum_next      <= ILLUM_BF;
      index_next      <= 3'd0;
      triggers_seen   <= 3'd0;
      df_count        <= 16'd0;
    end else begin
      trigger_illum   <= illum_next;
      trigger_index   <= index_next;
      trigger_bracket <= triggers_seen[2];
      trigger_group   <= df_count - 16'd1;
      illum_next      <= (illum_next == ILLUM_TR) ? ILLUM_BF : illum_next + 2'd1;
      index_next      <= index_next + 3'd1;
      if (!triggers_seen[2]) begin
        triggers_seen <= triggers_seen + 3'd1;
      end
      if (illum_next == ILLUM_DF) begin
        df_count <= df_count + 16'd1;
      end
    end
  end

  // STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_line   <= 1'b0;
      trig_strobe <= 3'd0;
      strobe_left <= 4'd0;
    end else if (trigger_next) begin
      trig_line   <= 1'b1;
      trig_strobe <= 3'd1 << illum_next;
      strobe_left <= 4'd15;
    end else if (strobe_left != 4'd0) begin
      strobe_left <= strobe_left - 4'd1;
    end else begin
      trig_line   <= 1'b0;
      trig_strobe <= 3'd0;
    end
  end

  // POSITION AT THE TRIGGER
  typedef enum logic [3:0] {
    IDLE,
    POSITION_DIVIDE,
    POSITION_SUM,
    POSITION_STORE,
    FRACTION_SETUP,
    FRACTION_COMPARE,
    FRACTION_DIVIDE,
    FRACTION_STORE
  } state_t;

  state_t state;

  logic [31:0] since_step;            // t - t1
  logic [31:0] step_span;             // t1 - t0
  logic [23:0] count_at_trigger;
  logic        up_at_trigger;
  logic        two_steps;
  logic [1:0]  illum_at_trigger;
  logic [2:0]  index_at_trigger;
  logic        bracket_at_trigger;
  logic        started;

  logic capture_clk;

  fdc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (trigger),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_step         <= 32'd0;
      step_span          <= 32'd0;
      count_at_trigger   <= 24'd0;
      up_at_trigger      <= 1'b0;
      two_steps          <= 1'b0;
      illum_at_trigger   <= ILLUM_BF;
      index_at_trigger   <= 3'd0;
      bracket_at_trigger <= 1'b0;
    end else begin
      since_step         <= now - step_time;
      step_span          <= step_time - step_time_prev;
      count_at_trigger   <= position_count;
      up_at_trigger      <= last_up;
      two_steps          <= (step_count == 2'd2);
      illum_at_trigger   <= trigger_illum;
      index_at_trigger   <= trigger_index;
      bracket_at_trigger <= trigger_bracket | (trigger_index == 3'd3);
    end
  end

  // DIVIDER FOR POSITION AND FRACTION
  logic        divide_start;
  logic [40:0] divide_numerator;
  logic [40:0] divide_divisor;
  logic        divide_done;
  logic [7:0]  divide_quotient;

  fdc_divider #(.WIDTH(41)) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (divide_start),
    .numerator (divide_numerator),
    .divisor   (divide_divisor),
    .done      (divide_done),
    .quotient  (divide_quotient)
  );

  // FRACTION OPERANDS
  logic [31:0] position;
  logic [31:0] position_q;
  logic [31:0] position_bf;
  logic [31:0] position_df;
  logic [31:0] position_tr;
  logic [7:0]  fine;
  logic        fine_zero;
  logic        fine_full;
  logic [31:0] fraction_num;
  logic [31:0] fraction_den;
  logic        fraction_zero;
  logic [31:0] num_abs;
  logic [31:0] den_abs;
  logic        fraction_full;         // |num| at least 2 |den|
  logic [7:0]  fraction_twice;        // floor(128 |num| / |den|)
  logic [5:0]  fraction_bf_next;
  logic [5:0]  fraction_value;

  assign fine_zero = ~two_steps;
  assign fine_full = (since_step >= step_span);
  assign fine      = fine_zero ? 8'd0 : (fine_full ? 8'd255 : divide_quotient);
  assign position  = {count_at_trigger, 8'd0} + (up_at_trigger ? {24'd0, fine} : -{24'd0, fine});

  assign divide_start = ((state == IDLE) & started & ~fine_zero & ~fine_full) |
                        ((state == FRACTION_COMPARE) & ~fraction_zero);
  assign divide_numerator = (state == IDLE) ? {1'b0, since_step, 8'd0} : {2'd0, num_abs, 7'd0};
  assign divide_divisor   = (state == IDLE) ? {9'd0, step_span} : {9'd0, den_abs};

  // The rounded fraction floor((128 |num| + |den|) / (2 |den|)) equals
  // floor((floor(128 |num| / |den|) + 1) / 2), which needs no wide adder.
  assign fraction_twice = divide_quotient;
  assign fraction_value = (fraction_zero) ? 6'd0 :
                          (fraction_full || fraction_twice >= 8'd127) ? 6'd63 :
                          6'((fraction_twice + 8'd1) >> 1);


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= trigger;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      fraction_valid <= 1'b0;
    end else begin
      if (acq_start || (trigger && trigger_illum == ILLUM_DF)) begin
        fraction_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (started) begin
            state <= (fine_zero || fine_full) ? POSITION_SUM : POSITION_DIVIDE;
          end
        end
        POSITION_DIVIDE: begin
          if (divide_done) begin
            state <= POSITION_SUM;
          end
        end
        POSITION_SUM: begin
          state <= POSITION_STORE;
        end
        POSITION_STORE: begin
          state <= IDLE;
          if ((illum_at_trigger == ILLUM_BF || illum_at_trigger == ILLUM_DF) && bracket_at_trigger) begin
            state <= FRACTION_SETUP;
          end
        end
        FRACTION_SETUP: begin
          state <= FRACTION_COMPARE;
        end
        FRACTION_COMPARE: begin
          state <= FRACTION_DIVIDE;
        end
        FRACTION_DIVIDE: begin
          if (fraction_zero || fraction_full || divide_done) begin
            state <= FRACTION_STORE;
          end
        end
        default: begin
          state <= IDLE;
          if (illum_at_trigger != ILLUM_BF) begin
            fraction_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // POSITION STORE
  logic position_clk;

  fdc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      ((state == POSITION_SUM) | (state == POSITION_STORE)),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q   <= 32'd0;
      position_bf  <= 32'd0;
      position_df  <= 32'd0;
      position_tr  <= 32'd0;
      fraction_num <= 32'd0;
      fraction_den <= 32'd0;
    end else if (state == POSITION_SUM) begin
      position_q <= position;
    end else begin
      case (illum_at_trigger)
        ILLUM_BF: begin
          position_bf  <= position_q;
          fraction_num <= position_tr - position_bf;
          fraction_den <= position_q - position_bf;
        end
        ILLUM_DF: begin
          position_df  <= position_q;
          fraction_num <= position_tr - position_df;
          fraction_den <= position_q - position_df;
        end
        default: begin
          position_tr <= position_q;
        end
      endcase
    end
  end

  // FRACTION OPERANDS AND RESULT
  logic operand_clk;
  logic result_clk;

  fdc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((state == FRACTION_SETUP) | (state == FRACTION_COMPARE)),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_zero <= 1'b0;
      num_abs       <= 32'd0;
      den_abs       <= 32'd0;
      fraction_full <= 1'b0;
    end else if (state == FRACTION_SETUP) begin
      fraction_zero <= (fraction_num == 32'd0) | (fraction_den == 32'd0) |
                       (fraction_num[31] ^ fraction_den[31]);
      num_abs       <= fraction_num[31] ? -fraction_num : fraction_num;
      den_abs       <= fraction_den[31] ? -fraction_den : fraction_den;
    end else begin
      fraction_full <= ({1'b0, num_abs} >= {den_abs, 1'b0});
    end
  end

  fdc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (state == FRACTION_STORE),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_bf_next <= 6'd0;
      fraction_index   <= 3'd0;
      fraction_bf      <= 6'd0;
      fraction_df      <= 6'd0;
    end else if (illum_at_trigger == ILLUM_BF) begin
      fraction_bf_next <= fraction_value;
    end else begin
      fraction_index <= index_at_trigger;
      fraction_bf    <= fraction_bf_next;
      fraction_df    <= fraction_value;
    end
  end

endmodule
