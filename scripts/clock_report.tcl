set design $::env(CLOCK_DESIGN)
set result_file $::env(CLOCK_RESULT)
set results [open $result_file w]

proc emit {args} {
  puts $::results [join $args \t]
}

# Path ends give seconds, properties give the user's unit (ns)
proc ns {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

proc cell_of {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

# A Tcl error anywhere stops the session with a non-zero exit, so that the
# report never reads a half-written result as complete.
if {[catch {

# DESIGN
foreach library $::env(CLOCK_LIBS) { read_liberty $library }
foreach netlist $::env(CLOCK_NETLISTS) { read_verilog $netlist }
link_design $design

# PARASITICS
# Read ahead of the SDC, because its port budgets are measured from the
# propagated tree at this corner.
set spef $::env(CLOCK_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
set status [read_spef $spef]
sta::set_path_divider /
if {$status eq "0"} { error "read_spef gave up on $spef" }

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
foreach extra $::env(CLOCK_EXTRA_SDC) { read_sdc $extra }
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(CLOCK_SDC_OUT)
emit session $::env(CLOCK_LEVEL) $::env(CLOCK_MODE) $::env(CLOCK_CORNER)
foreach clock [all_clocks] {
  emit clock [get_name $clock] [get_property $clock period] [llength [get_property $clock sources]]
}

# TIMER SKEW
# The timer's own figure counts a clock gate's CLK as a capture register.
# It is read ahead of any path search: worst_clock_skew crashed the timer
# when called after find_timing_paths.
foreach side {setup hold} {
  with_output_to_variable listing [list report_clock_skew -$side -digits 6]
  set clock ""
  set found 0
  foreach line [split $listing \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} continue
    if {[regexp "^\\s*(-?\[0-9.\]+) $side skew\$" $line -> value]} {
      if {$clock eq ""} { error "report_clock_skew gave a skew without a clock: $line" }
      emit timer_skew $side $clock $value
      set clock ""
      incr found
    }
  }
  if {!$found} { error "report_clock_skew -$side gave no skew: [string range $listing 0 200]" }
}

# CLOCK NETWORK
# Every pin that carries a clock, and the clock ports
set network {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { lappend network $pin }
}
foreach port [get_ports *] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} { lappend network [sta::get_port_pin $port] }
}

# CLOCK GATE CELLS
# As the Liberty marks them: {cell clock enable}
set gate_pins {}
foreach {reference clock_name enable_name} $::env(CLOCK_GATE_CELLS) {
  dict set gate_pins $reference [list $clock_name $enable_name]
}
set gate_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[dict exists $gate_pins [get_property $cell ref_name]]} { lappend gate_cells $cell }
}

# SINKS AND SLEW
# Kinds: register, sram, partition, gate (the gate's CLK), tree (buffer and
# inverter pins, gate outputs, ports), diode (a cell with no output) and
# other (such as a clock used as data)
foreach pin $network {
  set name [get_full_name $pin]
  set port [$pin is_top_level_port]
  set reference [expr {$port ? "port" : [cell_of $pin]}]
  set direction [get_property $pin direction]
  if {$port || $direction eq "output"} {
    set kind tree
  } elseif {$reference eq $::env(CLOCK_PARTITION)} {
    set kind partition
  } elseif {[string match $::env(CLOCK_SRAMS) $reference]} {
    set kind sram
  } elseif {[dict exists $gate_pins $reference]
            && [get_property $pin lib_pin_name] eq [lindex [dict get $gate_pins $reference] 0]} {
    set kind gate
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } else {
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {![llength $outputs]} {
      set kind diode
    } elseif {[llength $outputs] == 1 && [sta::is_clock $outputs]} {
      set kind tree
    } else {
      set kind other
    }
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  emit pin $kind $name $reference [join $clocks ,] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
}

# CLOCK GATES
# The cell's enable is timed by its own setup and hold arcs on GATE against
# CLK, so the capture edge is the clock's arrival at the gate itself.
foreach cell $gate_cells {
  set instance [get_full_name $cell]
  lassign [dict get $gate_pins [get_property $cell ref_name]] clock_name enable_name
  set enable [get_pins $instance/$enable_name]
  set clock_pin [get_pins $instance/$clock_name]
  set value [sta::pin_sim_logic_value $enable]
  set row [list gate $instance [get_property $cell ref_name] \
    [join [lmap clock [get_property $clock_pin clocks] { get_name $clock }] ,] \
    [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] $value]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -to $enable -group_path_count 1 -endpoint_path_count 1]
    set end [lindex $ends 0]
    if {$end eq "" || [$end slack] > 1e29} {
      lappend row absent - - -
    } else {
      lappend row [$end check_role] [ns [$end slack]] [get_full_name [get_property $end startpoint]] \
        [ns [$end target_clk_delay]]
    }
  }
  emit {*}$row
}

# RELATED PAIRS
# For the worst path into each data pin of a register or SRAM, the capture
# arrival less the launch arrival at the two clock pins
proc launch_clock_pin {end} {
  foreach pin [[$end path] pins] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}
set gate_enables [lmap cell $gate_cells {
  format %s/%s [get_full_name $cell] [lindex [dict get $gate_pins [get_property $cell ref_name]] 1]
}]

# The path ends belong to the last search, and reading an arrival can start
# another, so the ends are read out before any arrival.
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  set related {}
  foreach end $ends {
    if {[$end slack] > 1e29 || [$end check_role] ni {setup hold}} continue
    set endpoint [get_full_name [get_property $end endpoint]]
    if {$endpoint in $gate_enables} continue
    set launch [launch_clock_pin $end]
    if {$launch eq ""} continue
    set capture_clock [get_property $end endpoint_clock]
    if {$capture_clock ne [get_property $end startpoint_clock]} continue
    lappend related [list [get_name $capture_clock] $launch $endpoint [sta::time_sta_ui [$end target_clk_delay]]]
  }
  set worst {}
  foreach entry $related {
    lassign $entry clock launch endpoint capture
    set skew [expr {$capture - [get_property $launch arrival_${side}_rise]}]
    if {![dict exists $worst $clock] || abs($skew) > abs([lindex [dict get $worst $clock] 0])} {
      dict set worst $clock [list $skew [get_full_name $launch] $endpoint]
    }
  }
  dict for {clock entry} $worst {
    lassign $entry skew launch endpoint
    emit pair_skew $side $clock [format %.4f $skew] $launch $endpoint
  }
  emit pairs $side [llength $related]
}

# SRAM READ CLOCKS
# For each SRAM read port named in CLOCK_SRAM_READS (instance and port
# letter), its clock pin's arrival against the registers that its DOUT pins
# feed, found through the netlist. The read paths, the registers' outgoing
# paths and the hold into the registers (in shift mode, from the scan flop
# before each) are reported beside it. Arrivals are read before each path
# search, and each search's ends are read out before the next.
proc worst_end {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
  set end [lindex $ends 0]
  if {$end eq "" || [$end slack] > 1e29} {
    return [list - -]
  }
  return [list [ns [$end slack]] [get_full_name [get_property $end endpoint]]]
}
proc worst_start {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
  set end [lindex $ends 0]
  if {$end eq "" || [$end slack] > 1e29} {
    return [list - -]
  }
  return [list [ns [$end slack]] [get_full_name [get_property $end startpoint]]]
}
# The registers that a pin feeds, followed through the netlist and through
# at most four levels of logic, whatever the mode's case analysis
proc read_registers {pin registers_name} {
  upvar $registers_name registers
  set found 0
  set front [list $pin]
  for {set level 0} {$level <= 4 && [llength $front]} {incr level} {
    set next {}
    foreach driver $front {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set clock_pin ""
        foreach other [get_pins -quiet -of_objects $cell] {
          if {[get_property $other is_register_clock]} { set clock_pin $other }
        }
        if {$clock_pin ne ""} {
          if {[get_property $load is_register_clock]} continue
          dict set registers [get_full_name $cell] $clock_pin
          set found 1
        } else {
          lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set front $next
  }
  return $found
}
set sram_count 0
foreach {instance port} $::env(CLOCK_SRAM_READS) {
  set clock_pin [get_pins -quiet $instance/${port}_CLK]
  if {$clock_pin eq ""} { error "no SRAM clock pin $instance/${port}_CLK" }
  set outputs [get_pins -quiet $instance/${port}_DOUT*]
  if {![llength $outputs]} { error "no read data pins $instance/${port}_DOUT*" }
  set registers {}
  set reached 0
  foreach output $outputs {
    if {[read_registers $output registers]} { incr reached }
  }
  set late {}
  set early {}
  foreach name [dict keys $registers] {
    set pin [dict get $registers $name]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set row [list sram $instance $port [get_property $clock_pin arrival_min_rise] \
    [get_property $clock_pin arrival_max_rise] [llength $outputs] $reached [dict size $registers]]
  if {[llength $late]} {
    set sum 0.0
    foreach value $late { set sum [expr {$sum + $value}] }
    lappend row [tcl::mathfunc::min {*}$late] [expr {$sum / [llength $late]}] [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$early]
    set cells [get_cells [dict keys $registers]]
    lappend row {*}[worst_end max -through $outputs] {*}[worst_end min -through $outputs]
    lappend row {*}[worst_end max -from $cells] {*}[worst_start min -to $cells]
  } else {
    lappend row - - - - - - - - - - - -
  }
  emit {*}$row
  incr sram_count
}
emit srams $sram_count

# ANNOTATION
# A clock net without parasitics would give a short latency without a word,
# so every driver in the clock network must be fully annotated.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set names {}
set sections 0
foreach line [split $listing \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr sections
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend names $name
  }
}
if {$sections != 2} { error "report_parasitic_annotation could not be read" }
set missing {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [sta::get_port_pin [get_ports -quiet $name]] }
  if {$pin ne "" && [sta::is_clock $pin]} { lappend missing $name }
}
emit annotation [llength $missing] [join [lrange $missing 0 9] ,]

emit end [llength $network] [llength $gate_cells]
close $results

} message]} {
  puts "Error: clock report session: $message"
  close $results
  exit 1
}
