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
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# TEST CONTROLS
# A layout flow may set FDC_SCAN_FREE to 1 to leave the test controls
# free, so that shift paths through the scan muxes get hold repair.
if {![info exists ::env(FDC_SCAN_FREE)] || !$::env(FDC_SCAN_FREE)} {
  # Functional mode: scan shift and test mode are off
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

source [file join $constraints fdc_environment.sdc]
source [file join $constraints fdc_slice_ports.sdc]

# SCAN PORTS
# The chains idle in functional mode, so their ports get the pixel budget
set_input_delay {*}$core -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
