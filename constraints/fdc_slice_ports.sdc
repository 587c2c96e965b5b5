source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# PORT BUDGETS
# The longest top wire to a partition pin is about 2.7 mm: slicer to the far
# pixel pins, far label pins to the merger column, register bank to the north
# row's configuration pins. Buffered every 0.5 mm it takes about 0.45 ns/mm at
# the slow corner (estimate from the platform's wire RC), so with clock to
# output and two port buffers the top needs about 2 ns. At the standard grade
# the top gets 4.5 ns each way, which leaves 7.843 - 4.5 - 0.236 = 3.1 ns
# inside for the pin buffer and the register at the pins. The grade file sets
# the figure for each grade.
set budget $partition_budget

# CLOCK
# The top may stop clk while the partition is idle, through a clock gate
# ahead of the pin. It must pass every edge while rst_n is low, pix_valid or
# cfg_req is high, and for 11 more edges after the last such cycle (interface
# note, section Partition fdc_slice, Clock). The gate's enable is timed at
# the top against the gate's own clock.

# PIXELS
set_input_delay {*}$core -max $budget [get_ports {pix_valid pix_sol pix_data[*] pix_tag[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {pix_valid pix_sol pix_data[*] pix_tag[*]}]

# LABELS
set_output_delay {*}$core -max $budget [get_ports {lbl_valid lbl_sol lbl_class[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {lbl_valid lbl_sol lbl_class[*]}]

# CONFIGURATION
set_input_delay {*}$core -max $budget [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core -max $budget [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# RESET
# The top asserts and releases rst_n on clk, from one flop in the south strip.
# It reaches every register of the partition (about 2,800), so its tree gets
# a larger share: at the standard grade 3.5 ns outside leaves 4.1 ns inside.
set_input_delay {*}$core -max $partition_reset_budget [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
