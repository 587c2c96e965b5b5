# Constraints of one mode and corner as the timer holds them once the SDC
# has run, for a session that has neither the SDC helper nor the project's
# variables. The helper sets each port budget against the register clock pin
# nearest the mean clock arrival, and that pin differs from corner to corner.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_def $::env(DEF_IN)
read_spef $::env(SPEF_IN)

# CONSTRAINTS
# Sign-off reads the SDC with neither variable set. A layout shell may have
# them, and FDC_SCAN_FREE would drop the functional case analysis.
unset -nocomplain ::env(FDC_SCAN_FREE) ::env(FDC_CONSTRAINTS)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

# WRITE
# write_sdc gives no units and no analysis type. Both are added, so that a
# timer with other defaults reads the numbers as ns and pF and applies the
# early and late derates as sign-off does.
set written $::env(SDC_OUT).written
write_sdc -no_timestamp -digits 6 $written
set input [open $written]
set lines [split [string trimright [read $input] \n] \n]
close $input
set at [lsearch -regexp $lines {^current_design }]
if {$at < 0} {
  error "write_sdc wrote no current_design line to $written"
}
set lines [linsert $lines [expr {$at + 1}] "set_units -time ns -capacitance pF -resistance kOhm"]
lappend lines "set_operating_conditions -analysis_type on_chip_variation"
set output [open $::env(SDC_OUT) w]
puts $output [join $lines \n]
close $output
file delete $written
