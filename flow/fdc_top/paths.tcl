# Worst paths of the minimum run length filter for one mode and corner, on a
# hand-off folder's netlist, SPEF and plain SDC
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design fdc_top
read_spef $::env(SPEF)

# The hand-off keeps each speed grade's constraints in a folder of its own
# below the one that SDC names. TOP_PATHS_GRADE picks it, standard by default.
set grade standard
if {[info exists ::env(TOP_PATHS_GRADE)] && $::env(TOP_PATHS_GRADE) ne ""} {
  set grade $::env(TOP_PATHS_GRADE)
}
set sdc [file join [file dirname $::env(SDC)] $grade [file tail $::env(SDC)]]
if {![file exists $sdc]} {
  error "paths: no constraints $sdc"
}
puts "constraints: $sdc"
read_sdc $sdc
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc slack_of {paths} {
  if {[llength $paths] == 0} {
    error "paths: no timed path"
  }
  return [format "%+.3f" [get_property [lindex $paths 0] slack]]
}

# GROUPS
# The close path runs from the encoders' closed runs into the run queues;
# MIN_RUN is taken into min_line, which feeds every comparison of the filter.
set closed [get_cells {u_run_merge.g_slice*.u_rle.close_valid* u_run_merge.g_slice*.u_rle.close_run*}]
set queues [get_cells {u_run_merge.g_slice*.u_queue.*}]
set min_run [get_cells {u_regs.min_run*}]
set min_line [get_cells {u_run_merge.min_line*}]
puts "groups: [llength $closed] closed-run registers, [llength $queues] queue cells,\
  [llength $min_run] MIN_RUN and [llength $min_line] min_line registers"
if {[llength $min_run] != 13 || [llength $min_line] != 13 || [llength $closed] == 0 || [llength $queues] == 0} {
  error "paths: a group of the filter is missing from the netlist"
}

foreach delay {max min} {
  set paths [find_timing_paths -from $closed -to $queues -path_delay $delay -group_path_count 1 -sort_by_slack]
  puts "close path $delay: worst slack [slack_of $paths]"
  report_checks -from $closed -to $queues -path_delay $delay -format end -group_path_count 3

  set paths [find_timing_paths -from $min_run -to $min_line -path_delay $delay -group_path_count 1 -sort_by_slack]
  puts "MIN_RUN to min_line $delay: worst slack [slack_of $paths]"

  set paths [find_timing_paths -from $min_line -path_delay $delay -group_path_count 1 -sort_by_slack]
  puts "min_line fan-out $delay: worst slack [slack_of $paths]"
  report_checks -from $min_line -path_delay $delay -format end -group_path_count 3
}
report_checks -from $closed -to $queues -path_delay max -fields {fanout cap slew} -digits 3
