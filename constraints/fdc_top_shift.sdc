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
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_cam -period 50.0 [get_ports clk_cam]
create_clock -name clk_ahb -period 50.0 [get_ports clk_ahb]

set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Shift mode: scan flops take their scan inputs and resets bypass their synchronizers
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source [file join $constraints fdc_environment.sdc]
source [file join $constraints fdc_top_ports.sdc]

# SCAN CHAINS
# Chains 0 to 3 are in the core domain, chain 4 in the camera domain and
# chain 5 in the fabric domain.
foreach {chain clock} {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_cam 5 clk_ahb} {
  set tester [at_mean_arrival $clock]
  set_input_delay {*}$tester -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$tester -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$tester -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$tester -min 0.0 [get_ports "scan_out\[$chain\]"]
}
