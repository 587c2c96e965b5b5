# Worst paths through the ECO's new cells, and the run merger's close path,
# for one mode and corner, on a hand-off folder's netlist, SPEF and plain SDC
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design fdc_top
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

# NEW LOGIC
set names [open $::env(NEW_CELLS) r]
set pins {}
foreach name [split [string trim [read $names]] \n] {
  set cell [get_cells -quiet $name]
  if {$cell ne ""} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend pins $pin
    }
  }
}
close $names
puts "new cells: [llength $pins] output pins"
foreach delay [expr {[llength $pins] ? {max min} : {}}] {
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  puts "new logic $delay: worst slack [slack_of $paths]"
  report_checks -through $pins -path_delay $delay -format end -group_path_count 5
  report_checks -through $pins -path_delay $delay -fields {cap slew} -digits 3
}

# CLOSE PATH
# From the encoders' closed runs into the slices' run queues
set closed [get_cells -quiet {u_run_merge.g_slice*.u_rle.close_valid* u_run_merge.g_slice*.u_rle.close_run*}]
set queues [get_cells -quiet {u_run_merge.g_slice*.u_queue.*}]
puts "close path: [llength $closed] start registers, [llength $queues] queue cells"
foreach delay {max min} {
  set paths [find_timing_paths -from $closed -to $queues -path_delay $delay -group_path_count 1 -sort_by_slack]
  puts "close path $delay: worst slack [slack_of $paths]"
  report_checks -from $closed -to $queues -path_delay $delay -format end -group_path_count 3
}
