// Flat-field unit as the rest of the partition reads it.
module fdc_slice_flat_view (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,         // the release 1.1 unit has no such pin
  // verilator lint_on UNUSEDSIGNAL

  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic [19:0] pix_data,
  input  logic [14:0] pix_tag,
  input  logic [8:0]  pair_index,
  input  logic [59:0] head_gains,

  output logic        p1_valid,
  output logic        p1_sol,
  output logic [1:0]  p1_illum,
  output logic        p1_label,
  output logic        p1_label_sol,

  output logic        p4_valid,
  output logic        p4_sol,
  output logic [1:0]  seen_illum,
  output logic        seen_label,
  output logic [8:0]  seen_index,
  output logic [5:0]  seen_frac_b,
  output logic [5:0]  seen_frac_d,
  output logic [15:0] seen_pixels
);

  logic [1:0]  p4_illum;
  logic        p4_label;
  logic [8:0]  p4_index;
  logic [5:0]  p4_frac_b;
  logic [5:0]  p4_frac_d;
  logic [15:0] p4_pixels;

  fdc_slice_flat u_flat (.*);

  // STAGE 4 FIELDS BEHIND THE VALID BIT
  // The line buffers write and pack, and the interpolation takes a pair, only
  // with p4_valid high. Between pairs the gated unit holds these fields where
  // the release 1.1 unit loaded them in every cycle, so they are zeroed there.
  assign seen_illum  = p4_valid ? p4_illum : '0;
  assign seen_label  = p4_valid ? p4_label : '0;
  assign seen_index  = p4_valid ? p4_index : '0;
  assign seen_frac_b = p4_valid ? p4_frac_b : '0;
  assign seen_frac_d = p4_valid ? p4_frac_d : '0;
  assign seen_pixels = p4_valid ? p4_pixels : '0;

endmodule
