# SPEED GRADE
# A grade's own mode file names its folder in grade_dir and then reads this
# file. Read alone, this file is the standard grade. A copy of this file,
# such as the one the layout flow keeps with its results, finds the shared
# files through FDC_CONSTRAINTS.
set constraints [file dirname [info script]]
if {[info exists ::env(FDC_CONSTRAINTS)]} {
  set constraints $::env(FDC_CONSTRAINTS)
}
if {![info exists grade_dir]} {
  set grade_dir $constraints
}
source [file join $grade_dir fdc_grade.sdc]
unset grade_dir

# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST CONTROLS
# Shift mode: scan flops take their scan inputs
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source [file join $constraints fdc_environment.sdc]
source [file join $constraints fdc_slice_ports.sdc]

# SCAN CHAINS
set tester [at_mean_arrival clk]
set_input_delay {*}$tester -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]
