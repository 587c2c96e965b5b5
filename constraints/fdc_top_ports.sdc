source /opt/signoff/sdc.tcl

# CAMERA
set camera [at_mean_arrival clk_cam]
set_input_delay {*}$camera -max 4.5 [get_ports {cam_data[*] cam_valid}]
set_input_delay {*}$camera -min 0.0 [get_ports {cam_data[*] cam_valid}]

# RECORDS
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 4.3 [get_ports rec_tready]
set_input_delay {*}$core -min 0.0 [get_ports rec_tready]
set_output_delay {*}$core -max 4.3 [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]

# TRIGGERS
set_output_delay {*}$core -max 3.1 [get_ports {trig_line trig_strobe[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {trig_line trig_strobe[*]}]

# AHB-LITE
set fabric [at_mean_arrival clk_ahb]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# ASYNCHRONOUS INPUTS
# The grade's crossing bound is just under one core period. It keeps the
# pin-to-first-stage wires short and bounds the skew between bits that cross
# together, such as the camera FIFO's Gray pointers and the AHB address and
# data that the toggle handshake holds.
set async_bound $crossing_bound
set async_inputs [get_ports {enc_a enc_b rst_core_n rst_cam_n rst_ahb_n}]

# The encoder lines and the three resets are sampled only by two-flop
# synchronizers in their own domain. In shift mode the resets also reach the
# flops through the synchronizer bypass, still without a clock relation.
set_max_delay $async_bound -ignore_clock_latency -from $async_inputs
# These inputs have no clock, so no hold relation
set_false_path -hold -from $async_inputs

# CLOCK CROSSINGS
foreach launch {clk_core clk_cam clk_ahb} {
  foreach capture {clk_core clk_cam clk_ahb} {
    if {$launch eq $capture} continue
    # The clocks are asynchronous, and every path between them ends in a
    # synchronizer or in data that a synchronized flag qualifies.
    set_max_delay $async_bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # No hold relation exists between asynchronous clocks
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
