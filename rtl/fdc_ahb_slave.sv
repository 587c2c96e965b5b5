// AHB-Lite slave that passes word transfers to the core over a toggle handshake.
module fdc_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic        ahb_htrans,      // bit 1, NONSEQ or SEQ
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core handshake
  input  logic        core_in_reset,   // two flops from the core reset
  input  logic        ack_toggle,      // raw, from the core
  input  logic [31:0] core_rdata,      // steady once the acknowledge is seen
  output logic        req_toggle,
  output logic        req_write,
  output logic [13:0] req_addr,        // word address
  output logic [31:0] req_wdata
);

  // ACKNOWLEDGE SYNCHRONIZER
  // Three flops against two for the core reset level, which has priority, so
  // a cleared acknowledge is never taken for a finished transfer.
  logic ack_meta;
  logic ack_sync;

  fdc_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_meta)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_sync <= 1'b0;
    end else begin
      ack_sync <= ack_meta;
    end
  end

  // ADDRESS DECODE
  logic mapped;
  logic [3:0] local_index;

  assign local_index = ahb_haddr[5:2];

  always_comb begin
    case (ahb_haddr[15:12])
      4'h0:    mapped = (ahb_haddr[11:6] == 6'd0) & (local_index <= 4'd8);
      4'h1:    mapped = (ahb_haddr[11:6] == 6'd0) & (local_index != 4'd6) & (local_index != 4'd7) &
                        (local_index != 4'd11) & (local_index <= 4'd12);
      4'h4,
      4'h5,
      4'h6,
      4'h7:    mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  logic start;
  logic refuse;

  assign start  = ahb_hsel & ahb_htrans & ahb_hready;
  assign refuse = core_in_reset | ~mapped | (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);

  // TRANSFER STATE
  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic   ready_for_address;

  assign ready_for_address = (state == IDLE) | (state == ERROR_SECOND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // Low in reset, so a transfer that starts before the synchronized
      // release waits in its address phase instead of ending OKAY unseen.
      state         <= IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
      req_toggle    <= 1'b0;
    end else begin
      if (core_in_reset) begin
        req_toggle <= 1'b0;
      end
      case (state)
        WRITE_DATA: begin
          if (core_in_reset) begin
            state         <= ERROR_FIRST;
            ahb_hresp     <= 1'b1;
          end else begin
            state      <= WAIT_ACK;
            req_toggle <= ~req_toggle;
          end
        end
        WAIT_ACK: begin
          if (core_in_reset) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (ack_sync == req_toggle) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state         <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (ready_for_address && start) begin
            ahb_hreadyout <= 1'b0;
            if (refuse) begin
              state     <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              if (ahb_hwrite) begin
                state <= WRITE_DATA;
              end else begin
                state      <= WAIT_ACK;
                req_toggle <= ~req_toggle;
              end
            end
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // No reset: the core may still carry out a transfer after the fabric reset
  // falls, so the fields hold from before the request toggle until the next
  // transfer is taken.
  always_ff @(posedge clk) begin
    if (ready_for_address && start && !refuse) begin
      req_write <= ahb_hwrite;
      req_addr  <= ahb_haddr[15:2];
    end
    if (state == WRITE_DATA) begin
      req_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (state == WAIT_ACK && !core_in_reset && ack_sync == req_toggle && !req_write) begin
      ahb_hrdata <= core_rdata;
    end
  end

endmodule
