// Netlist with one fault of each kind that the cell audit must report.
module audit_bad (
  input  wire clk,
  input  wire rst_n,
  input  wire [3:0] a,
  output wire y,
  output wire q,
  output wire held
);

  wire clk_root;
  wire data_strong;
  wire nand_out;

  // CLOCK TREE
  sg13g2_buf_16 u_clock_root (.A(clk), .X(clk_root));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk_root), .D(nand_out), .RESET_B(rst_n), .Q(q));

  // EXCLUDED CELLS
  sg13g2_nand4_1 u_nand4 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(nand_out));
  sg13g2_dlhq_1 u_latch (.D(a[0]), .GATE(clk), .Q(held));

  // DRIVE 16 ON DATA
  sg13g2_inv_16 u_data_inverter (.A(a[1]), .Y(data_strong));
  sg13g2_nand2_1 u_nand2 (.A(data_strong), .B(a[2]), .Y(y));

  // UNKNOWN CELL
  sg13g2_spare_1 u_spare (.A(a[3]));

endmodule
