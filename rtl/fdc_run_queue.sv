// Eight-entry run queue that takes up to two runs a cycle.
module fdc_run_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid [2],
  input  logic [22:0] push_run [2],
  output logic [1:0]  refused,
  output logic        head_valid,
  output logic [22:0] head_run,
  input  logic        pop
);

  logic [22:0] storage [8];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  count;

  // ADMISSION
  // Room is judged from the count before this cycle's pop, so a run can be
  // refused in the cycle that frees a slot.
  logic       take_first;
  logic       take_second;
  logic [3:0] room;

  assign room        = 4'd8 - count;
  assign take_first  = push_valid[0] & (room != 4'd0);
  assign take_second = push_valid[1] & (room > {3'd0, take_first});
  assign refused     = {1'b0, push_valid[0] & ~take_first} + {1'b0, push_valid[1] & ~take_second};

  // ENTRY CLOCKS
  logic [2:0] second_ptr;
  logic [7:0] entry_clk;

  assign second_ptr = write_ptr + {2'd0, take_first};

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic write_first;
    logic write_second;

    assign write_first  = take_first & (write_ptr == 3'(e));
    assign write_second = take_second & (second_ptr == 3'(e));

    fdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [22:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= write_first ? push_run[0] : push_run[1];
    end

    assign storage[e] = entry;
  end

  assign head_valid = (count != 4'd0);
  assign head_run   = storage[read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      count     <= 4'd0;
    end else begin
      write_ptr <= write_ptr + {2'd0, take_first} + {2'd0, take_second};
      read_ptr  <= read_ptr + {2'd0, pop & head_valid};
      count     <= count + {3'd0, take_first} + {3'd0, take_second} - {3'd0, pop & head_valid};
    end
  end

endmodule
