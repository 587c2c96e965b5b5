set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sides $::env(FLAT_SIDES)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spefs $::env(FLAT_SLICE_SPEFS)
set instances $::env(FLAT_INSTANCES)
set libraries $::env(FLAT_LIBS)
set sdc_file $::env(FLAT_SDC)
set result_file $::env(FLAT_RESULT)

set passed 0
set failed 0
set results [open $result_file w]

puts "flat timing of fdc_top in mode $mode at $corner"

proc judge {name ok text} {
  global passed failed results
  if {$ok} { incr passed; set word PASS } else { incr failed; set word FAIL }
  puts [format "%-4s  %-44s %s" $word $name $text]
  puts $results [join [list item $word $name $text] \t]
  flush $results
}

proc finish {} {
  global passed failed results
  close $results
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# INPUTS
set inputs [list {*}$libraries $top_netlist $slice_netlist $top_spef {*}[lsort -unique $slice_spefs] $sdc_file]
set missing 0
foreach file $inputs {
  set ok [expr {[file isfile $file] && [file size $file] > 0}]
  if {!$ok} {
    incr missing
    judge input/[file tail $file] 0 "missing or empty: $file"
  }
}
if {$missing} { finish }
judge inputs 1 "[llength $inputs] files present"

# LIBRARIES AND NETLISTS
foreach library $libraries { read_liberty $library }
read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design fdc_top} message]} {
  judge link 0 $message
  finish
}

# A module that no netlist or Liberty defines is linked as an empty box, which would drop paths without a word.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} { lappend boxes [get_full_name $cell] }
}
judge link [expr {[llength $boxes] == 0}] \
  "[llength [get_cells -hierarchical *]] instances, [llength $boxes] without a Liberty cell [lrange $boxes 0 4]"

set found {}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "fdc_slice"} { lappend found $instance }
}
judge partitions [expr {[llength $found] == 0}] \
  [expr {[llength $found] ? "not copies of fdc_slice: [join $found]" : "[join $instances] are fdc_slice"}]

# PARASITICS
# The partition copies are named with /, and the names inside them with the divider of their own SPEF.
proc load_spef {name file args} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  set error [catch {read_spef {*}$args $file} status]
  sta::set_path_divider /
  if {$error} {
    judge spef/$name 0 "read_spef failed: $status"
  } elseif {$status eq "0"} {
    judge spef/$name 0 "read_spef gave up on $file"
  } else {
    judge spef/$name 1 [file tail $file]
  }
}
load_spef fdc_top $top_spef
foreach instance $instances spef $slice_spefs {
  load_spef $instance $spef -path $instance
}

# CONSTRAINTS
# The budgets of the top's ports count from the mean clock arrival at its own registers, as in the top's
# own run, so the partitions' registers are hidden from all_registers while the SDC is read.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set pins [::sta::flat_all_registers {*}$args]
  if {"-clock_pins" ni $args} { return $pins }
  set kept {}
  foreach pin $pins {
    if {![regexp {^u_slice[0-9]+/} [get_full_name $pin]]} { lappend kept $pin }
  }
  return $kept
}

# A period override tightens a clock for a bad-input run. The uncertainty stays the SDC's own.
set periods [expr {[info exists ::env(FLAT_PERIODS)] ? $::env(FLAT_PERIODS) : {}}]
if {[llength $periods]} {
  rename ::create_clock ::flat_create_clock
  proc ::create_clock {args} {
    set at [lsearch -exact $args -name]
    set name [expr {$at >= 0 ? [lindex $args $at+1] : ""}]
    if {[dict exists $::periods $name]} {
      set args [lreplace $args [lsearch -exact $args -period]+1 [lsearch -exact $args -period]+1 \
        [dict get $::periods $name]]
      puts "note: $name period set to [dict get $::periods $name] ns"
    }
    ::flat_create_clock {*}$args
  }
}
if {[catch {read_sdc $sdc_file} message]} {
  judge sdc 0 $message
  finish
}
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
set_propagated_clock [all_clocks]
judge sdc 1 "[llength [all_clocks]] clocks from [file tail $sdc_file]"

# ANNOTATION
# Drivers with no load (unused inputs, spare tie cells, unread SRAM outputs) need no parasitics, so only
# loaded ones count, including the nets that cross into a partition.
proc has_load {name} {
  set port [get_ports -quiet $name]
  set net [expr {$port ne "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
  if {$net eq ""} { return 0 }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_full_name $pin] ne $name && [get_property $pin direction] in {input inout}} { return 1 }
  }
  expr {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

# The listing names each driver after one space and, under a partially annotated one, its loads after two.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set dump [open [file rootname $result_file].annotation.txt w]
puts $dump $listing
close $dump
set loaded {}
set section ""
foreach line [split $listing \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial_word]} {
    set section [expr {$partial_word eq "" ? "unannotated" : "partial"}]
    set counts($section) $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partial" || [has_load $name]} { lappend loaded $name }
  }
}
if {![info exists counts(unannotated)] || ![info exists counts(partial)]} {
  judge annotation 0 "report_parasitic_annotation could not be read: [string range $listing 0 200]"
} else {
  judge annotation [expr {[llength $loaded] == 0}] \
    "[llength $loaded] loaded drivers not fully annotated, of $counts(unannotated) unannotated and $counts(partial) partially annotated [lrange $loaded 0 9]"
}

# SLACK BY PATH GROUP AND CLOCK PAIR
proc clock_name {clock} {
  expr {$clock in {NULL {}} ? "none" : [get_name $clock]}
}

proc level {pin} {
  expr {[regexp {^u_slice[0-9]+/} [get_full_name $pin]] ? "partition" : "top"}
}

set endpoints [open [file rootname $result_file].ends.tsv w]
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set groups [sta::path_group_names]
  set worst {}
  set pairs {}
  set levels {}
  set places {}
  foreach group $groups {
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set slack [$end slack]
      if {$slack > 1e29} continue
      set launch [clock_name [get_property $end startpoint_clock]]
      set capture [clock_name [get_property $end endpoint_clock]]
      set endpoint [get_full_name [get_property $end endpoint]]
      set level [level [get_property $end startpoint]]>[level [get_property $end endpoint]]
      set place [expr {[regexp {^(u_slice[0-9]+)/} $endpoint -> instance] ? $instance : "top"}]
      puts $endpoints [join [list $check $endpoint [format %.4f [sta::time_sta_ui $slack]]] \t]
      foreach {table key} [list worst $group pairs "$launch>$capture" levels $level places $place] {
        if {![dict exists [set $table] $key] || $slack < [lindex [dict get [set $table] $key] 0]} {
          dict set $table $key [list $slack $endpoint]
        }
      }
    }
  }

  if {![dict size $worst]} {
    judge $check/paths 0 "no constrained path was found"
    continue
  }
  dict for {group entry} $worst {
    lassign $entry slack endpoint
    set ns [sta::time_sta_ui $slack]
    judge $check/group/$group [expr {$ns >= 0}] [format "%.3f ns at %s" $ns $endpoint]
    puts $results [join [list group $check $group [format %.4f $ns] $endpoint] \t]
  }
  dict for {pair entry} $pairs {
    lassign $entry slack endpoint
    set ns [sta::time_sta_ui $slack]
    puts [format "      %-44s %.3f ns at %s" $check/clocks/$pair $ns $endpoint]
    puts $results [join [list pair $check $pair [format %.4f $ns] $endpoint] \t]
  }
  dict for {level entry} $levels {
    lassign $entry slack endpoint
    puts $results [join [list level $check $level [format %.4f [sta::time_sta_ui $slack]] $endpoint] \t]
  }
  dict for {place entry} $places {
    lassign $entry slack endpoint
    puts $results [join [list place $check $place [format %.4f [sta::time_sta_ui $slack]] $endpoint] \t]
  }
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [file rootname $result_file].$check.rpt
}
close $endpoints

# WORST HOLD PATHS
proc launch_clock_pin {end} {
  foreach pin [[$end path] pins] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

# The path ends belong to the last search, and reading an arrival can start another, so the ends are
# read out first. The launch arrival is then the early one at the register clock pin behind the
# startpoint, or '-' for a path from a port.
if {"min" in $sides} {
  set ends [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  foreach end $ends {
    if {[$end slack] < 1e29 && [llength $worst] < 10} {
      set start [get_property $end startpoint]
      set end_pin [get_property $end endpoint]
      lappend worst [list [sta::time_sta_ui [$end slack]] [$end check_role] \
        [launch_clock_pin $end] [sta::time_sta_ui [$end target_clk_delay]] \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
        [get_full_name $start] [level $start] [get_full_name $end_pin] [level $end_pin] $end_pin]
    }
  }
  set report [open [file rootname $result_file].hold_paths.rpt w]
  puts $report "Generated by flat_timing.tcl: the [llength $worst] worst hold paths of fdc_top with its partitions, mode $mode, $corner"
  puts $report "Clock arrivals in ns at the launch and capture register clock pins, early and late; skew is capture less launch.\n"
  puts $report [format "%-4s %8s %-8s %9s %9s %9s  %-24s %s" rank slack check launch capture skew clocks "startpoint > endpoint"]
  set rank 0
  foreach row $worst {
    lassign $row slack role launch capture from_clock to_clock start start_level end_name end_level
    incr rank
    if {$launch eq ""} {
      set launch -
      set skew -
    } else {
      set launch [format %.3f [get_property $launch arrival_min_rise]]
      set skew [format %.3f [expr {$capture - $launch}]]
    }
    puts $report [format "%-4d %8.3f %-8s %9s %9.3f %9s  %-24s %s (%s) > %s (%s)" $rank $slack $role \
      $launch $capture $skew $from_clock>$to_clock $start $start_level $end_name $end_level]
    puts $results [join [list path hold $rank [format %.4f $slack] $role $launch [format %.4f $capture] \
      $from_clock>$to_clock $start $start_level $end_name $end_level] \t]
  }
  close $report
  foreach row $worst {
    report_checks -path_delay min -to [lindex $row end] -format full_clock_expanded -fields {slew cap fanout} \
      -digits 3 >> [file rootname $result_file].hold_paths.rpt
  }
  judge hold/paths [expr {[llength $worst] > 0}] "[llength $worst] worst hold paths in [file tail [file rootname $result_file]].hold_paths.rpt"
}

finish
