// Register bank in the core clock domain, with the partition configuration port.
module fdc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // fabric handshake
  input  logic        ahb_in_reset,    // two flops from the fabric reset
  input  logic        req_toggle,      // raw, from the fabric
  input  logic        req_write,
  input  logic [13:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] rdata,

  // partitions
  output logic [3:0]  cfg_req,
  output logic        cfg_we,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_ack,
  input  logic [31:0] cfg_rdata [4],

  // camera events
  input  logic        cam_in_reset,
  input  logic        excess_toggle,   // raw, from the camera domain
  input  logic        overflow_toggle, // raw, from the camera domain
  input  logic        dropped_line,
  input  logic        extra_line,

  // control and counters
  output logic        acq,
  output logic        acq_start,
  output logic [15:0] trig_period,
  output logic [15:0] cam_window,
  input  logic [23:0] position_count,
  input  logic [15:0] line_count,
  input  logic [31:0] drop_count,
  output logic [12:0] min_run,
  input  logic [31:0] filter_count
);

  // REQUEST SYNCHRONIZER
  // Three flops against two for the fabric reset level. The crossing bounds
  // keep the skew between the two paths under one cycle, so a request toggle
  // cleared by that reset arrives no earlier than the level, which has
  // priority: it is never taken for a new transfer.
  logic req_meta;
  logic req_sync;

  fdc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_meta)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_sync <= 1'b0;
    end else begin
      req_sync <= req_meta;
    end
  end

  // CAMERA EVENTS
  // Toggles pass one flop more than the camera reset level for the same reason.
  logic [1:0] event_meta;
  logic [1:0] event_sync;
  logic [1:0] event_seen;
  logic       excess_event;
  logic       overflow_event;

  fdc_sync #(.WIDTH(2)) u_event_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({overflow_toggle, excess_toggle}),
    .q     (event_meta)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_sync <= 2'd0;
      event_seen <= 2'd0;
    end else if (cam_in_reset) begin
      event_sync <= 2'd0;
      event_seen <= 2'd0;
    end else begin
      event_sync <= event_meta;
      event_seen <= event_sync;
    end
  end

  // A toggle that the camera reset clears may arrive in the cycle in which the
  // level appears, so the level masks the events.
  assign excess_event   = (event_sync[0] ^ event_seen[0]) & ~cam_in_reset;
  assign overflow_event = (event_sync[1] ^ event_seen[1]) & ~cam_in_reset;

  // TRANSFER DECODE
  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    PARTITION
  } state_t;

  state_t state;
  logic   req_seen;
  logic   abandon;                    // fabric reset during the transfer
  logic   region_local;
  logic   region_partition;
  logic   write_local;
  logic [3:0] local_index;

  assign region_local     = (req_addr[13:10] == 4'h0);
  assign region_partition = (req_addr[13:10] == 4'h1);
  assign local_index      = req_addr[3:0];
  assign write_local      = (state == EXECUTE) & region_local & req_write;

  // CONTROL AND STATUS
  logic [2:0] status;                 // {CAM_RESET, OVERFLOW, FRAMING}
  logic       framing_event;
  logic       stop;

  assign framing_event = dropped_line | extra_line | excess_event;
  assign stop          = acq & (framing_event | overflow_event | cam_in_reset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq       <= 1'b0;
      acq_start <= 1'b0;
      status    <= 3'd0;
    end else begin
      acq_start <= 1'b0;
      if (stop) begin
        acq <= 1'b0;
      end
      if (acq) begin
        if (framing_event) begin
          status[0] <= 1'b1;
        end
        if (overflow_event) begin
          status[1] <= 1'b1;
        end
        if (cam_in_reset) begin
          status[2] <= 1'b1;
        end
      end
      if (write_local) begin
        case (local_index)
          4'd0: begin
            if (req_wdata[0] && !acq) begin
              acq       <= 1'b1;
              acq_start <= 1'b1;
            end else if (!req_wdata[0]) begin
              acq <= 1'b0;
            end
          end
          4'd1:    status <= status & ~req_wdata[2:0];
          default: ;
        endcase
      end
    end
  end

  // SETTINGS
  logic settings_clk;

  fdc_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (write_local),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_period <= 16'd1000;
      cam_window  <= 16'd500;
      min_run     <= 13'd0;
    end else begin
      case (local_index)
        4'd2:    trig_period <= req_wdata[15:0];
        4'd3:    cam_window  <= req_wdata[15:0];
        4'd7:    min_run     <= req_wdata[12:0];
        default: ;
      endcase
    end
  end

  logic [31:0] local_rdata;

  always_comb begin
    case (local_index)
      4'd0:    local_rdata = {31'd0, acq};
      4'd1:    local_rdata = {29'd0, status};
      4'd2:    local_rdata = {16'd0, trig_period};
      4'd3:    local_rdata = {16'd0, cam_window};
      4'd4:    local_rdata = {{8{position_count[23]}}, position_count};
      4'd5:    local_rdata = {16'd0, line_count};
      4'd6:    local_rdata = drop_count;
      4'd7:    local_rdata = {19'd0, min_run};
      4'd8:    local_rdata = filter_count;
      default: local_rdata = 32'd0;
    endcase
  end

  // HANDSHAKE AND PARTITION ACCESS
  // Weights, thresholds and commit go to all four partitions and are read
  // back from the first. A gain goes to its own partition only.
  logic [3:0] targets;
  logic [1:0] read_slice;

  always_comb begin
    if (region_partition) begin
      targets = req_write ? 4'b1111 : 4'b0001;
    end else begin
      targets = 4'b0001 << req_addr[11:10];
    end
  end

  assign read_slice = region_partition ? 2'd0 : req_addr[11:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      req_seen   <= 1'b0;
      abandon    <= 1'b0;
      ack_toggle <= 1'b0;
      cfg_req    <= 4'd0;
    end else begin
      if (ahb_in_reset) begin
        req_seen   <= 1'b0;
        ack_toggle <= 1'b0;
        abandon    <= (state != IDLE);
      end
      case (state)
        IDLE: begin
          abandon <= 1'b0;
          if (!ahb_in_reset && req_sync != req_seen) begin
            req_seen <= req_sync;
            state    <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (region_local) begin
            state <= IDLE;
            if (!ahb_in_reset && !abandon) begin
              ack_toggle <= ~ack_toggle;
            end
          end else begin
            state   <= PARTITION;
            cfg_req <= targets;
          end
        end
        default: begin
          cfg_req <= cfg_req & ~cfg_ack;
          if ((cfg_req & ~cfg_ack) == 4'd0) begin
            state <= IDLE;
            if (!ahb_in_reset && !abandon) begin
              ack_toggle <= ~ack_toggle;
            end
          end
        end
      endcase
    end
  end

  // PARTITION REQUEST
  // The fields have no reset: the partitions sample them until their own
  // reset asserts, two edges after the core reset, so they hold from before
  // cfg_req rises until the next request.
  logic request_clk;

  fdc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((state == EXECUTE) & ~region_local),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_we    <= req_write;
    cfg_addr  <= region_partition ? {8'h40, req_addr[3:0]} : {2'd0, req_addr[9:0]};
    cfg_wdata <= req_wdata;
  end

  // READ DATA
  // No reset: the fabric may still end a read with this word after the core
  // reset falls, so it holds from before the acknowledge toggle until the
  // next read.
  logic local_read;
  logic partition_read;
  logic read_clk;

  assign local_read     = (state == EXECUTE) & region_local;
  assign partition_read = (state == PARTITION) & cfg_ack[read_slice];

  fdc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (local_read | partition_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (local_read) begin
      rdata <= local_rdata;
    end else begin
      rdata <= cfg_rdata[read_slice];
    end
  end

endmodule
