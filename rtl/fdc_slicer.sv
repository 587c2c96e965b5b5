// Camera burst to partition pixel streams, with tag matching and padding.
module fdc_slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // camera FIFO
  input  logic        beat_valid,
  input  logic [81:0] beat_data,      // {last, first, beat}
  output logic        beat_pop,
  input  logic        cam_in_reset,

  // acquisition
  input  logic        acq,
  input  logic        acq_start,
  input  logic [15:0] cam_window,

  // triggers from the sequencer, fields held until the next trigger
  input  logic        trigger,
  input  logic [1:0]  trigger_illum,
  input  logic [2:0]  trigger_index,
  input  logic        trigger_bracket, // trigger index 4 or later
  input  logic [15:0] trigger_group,
  input  logic        fraction_valid,
  input  logic [2:0]  fraction_index,
  input  logic [5:0]  fraction_bf,
  input  logic [5:0]  fraction_df,

  // partitions
  output logic        pix_valid,
  output logic        pix_sol,
  output logic [79:0] pix_data,
  output logic [14:0] pix_tag,

  // label line markers, aligned with pix_valid
  output logic        label_last,
  output logic        label_invalid,
  output logic [15:0] label_number,

  // framing errors, one cycle each
  output logic        dropped_line,
  output logic        extra_line
);

  localparam logic [1:0] ILLUM_DF = 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    PAD,
    DRAIN
  } state_t;

  state_t state;

  logic       beat_last;
  logic       beat_first;
  logic [8:0] pair_count;
  logic       line_label;
  logic [2:0] line_index;

  assign beat_last  = beat_data[81];
  assign beat_first = beat_data[80];

  // TAG WINDOW
  logic        tag_open;
  logic [15:0] tag_remaining;
  logic        tag_here;
  logic        seen_trigger;
  logic        start_burst;
  logic        take_tag;

  assign tag_here    = trigger | tag_open;
  assign start_burst = (state == IDLE) & beat_valid & beat_first & ~cam_in_reset;
  assign take_tag    = start_burst & acq & tag_here;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_open      <= 1'b0;
      tag_remaining <= 16'd0;
      seen_trigger  <= 1'b0;
    end else if (acq_start || !acq) begin
      tag_open      <= 1'b0;
      tag_remaining <= 16'd0;
      seen_trigger  <= 1'b0;
    end else if (trigger) begin
      seen_trigger  <= 1'b1;
      tag_open      <= ~take_tag & (cam_window > 16'd1);
      tag_remaining <= cam_window - 16'd1;
    end else if (tag_open) begin
      tag_open      <= ~take_tag & (tag_remaining != 16'd1);
      tag_remaining <= tag_remaining - 16'd1;
    end
  end

  // A trigger that finds the previous tag still open ends that window too.
  logic window_expired;

  assign window_expired = acq & ~acq_start & ~take_tag & (
                          (trigger & (cam_window <= 16'd1)) |
                          (trigger & tag_open) |
                          (~trigger & tag_open & (tag_remaining == 16'd1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_line <= 1'b0;
      extra_line   <= 1'b0;
    end else begin
      dropped_line <= window_expired;
      extra_line   <= start_burst & acq & ~tag_here & seen_trigger;
    end
  end

  // BRACKET HISTORY
  // One bit per trigger, indexed by trigger number modulo 8, set when that
  // trigger's line was received complete.
  logic [7:0] line_complete;
  logic       bracket_ok;
  logic       classify;

  assign bracket_ok = line_complete[trigger_index - 3'd1] &
                      line_complete[trigger_index - 3'd2] &
                      line_complete[trigger_index - 3'd3] &
                      line_complete[trigger_index - 3'd4];

  assign classify = (trigger_illum == ILLUM_DF) & trigger_bracket & bracket_ok &
                    fraction_valid & (fraction_index == trigger_index);

  logic line_done;
  logic line_done_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_complete <= 8'd0;
    end else if (acq_start) begin
      line_complete <= 8'd0;
    end else begin
      if (trigger) begin
        line_complete[trigger_index] <= 1'b0;
      end
      if (line_done && line_done_complete) begin
        line_complete[line_index] <= 1'b1;
      end
    end
  end

  // BURST STATE
  logic stream_beat;
  logic last_pair;
  logic cut;

  assign last_pair   = (pair_count == 9'd511);
  assign stream_beat = (state == STREAM) & beat_valid & ~beat_first & ~cam_in_reset;
  assign cut         = (state == STREAM) & (cam_in_reset | (beat_valid & beat_first));

  always_comb begin
    beat_pop = 1'b0;
    if (!cam_in_reset) begin
      case (state)
        IDLE:    beat_pop = beat_valid;
        STREAM:  beat_pop = beat_valid & ~beat_first;
        DRAIN:   beat_pop = beat_valid & ~beat_first;
        default: beat_pop = 1'b0;
      endcase
    end
  end

  assign line_done = ((state == STREAM) & stream_beat & last_pair) |
                     ((state == PAD) & last_pair);
  assign line_done_complete = (state == STREAM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      pair_count  <= 9'd0;
      line_label  <= 1'b0;
      line_index  <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take_tag) begin
            line_label  <= classify;
            line_index  <= trigger_index;
            pair_count  <= 9'd1;
            state       <= beat_last ? PAD : STREAM;
          end else if (start_burst && !beat_last) begin
            state <= DRAIN;
          end
        end
        STREAM: begin
          if (cut) begin
            state <= PAD;
          end else if (stream_beat) begin
            pair_count <= pair_count + 9'd1;
            if (last_pair) begin
              state <= beat_last ? IDLE : DRAIN;
            end else if (beat_last) begin
              state <= PAD;
            end
          end
        end
        PAD: begin
          pair_count <= pair_count + 9'd1;
          if (last_pair) begin
            state <= IDLE;
          end
        end
        default: begin
          if (cam_in_reset || (beat_valid && (beat_first || beat_last))) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // PIXEL BUSES
  logic send;
  logic send_zero;

  assign send_zero = (state == PAD);
  assign send      = take_tag | stream_beat | send_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid     <= 1'b0;
      pix_sol       <= 1'b0;
      label_last    <= 1'b0;
      label_invalid <= 1'b0;
    end else begin
      pix_valid     <= send;
      pix_sol       <= take_tag;
      label_last    <= line_done & line_label;
      label_invalid <= line_done & line_label & (state == PAD);
    end
  end

  logic pixel_clk;
  logic tag_clk;

  fdc_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pix_data <= send_zero ? 80'd0 : beat_data[79:0];
  end

  // TAG AND LABEL LINE NUMBER
  fdc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (take_tag),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    pix_tag <= {fraction_df, fraction_bf, classify, trigger_illum};
  end

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      label_number <= 16'd0;
    end else if (classify) begin
      label_number <= trigger_group;
    end
  end

endmodule
