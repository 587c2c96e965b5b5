proc fdc_power_write {path} {
  set scene [sta::cmd_scene]
  set output [open $path w]
  foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $output [join [list [get_full_name $inst] [get_property $inst ref_name] \
      $internal $switching $leakage] "\t"]
  }
  close $output
}

# DESIGN
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
set out $::env(POWER_OUT)
report_activity_annotation > $out/annotation.rpt

# COUNTED CLOCKS
# The timer reads a clock's network at the clock's rate and ignores the
# annotation there. A clock whose port toggled at another rate in the run is
# removed, so that its network takes the counted toggles like any other net.
# The slews stay those of the propagated clock.
foreach port $::env(POWER_COUNTED_CLOCKS) {
  set removed 0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        puts "power: clock [get_name $clock] on $port removed, read from the annotation"
        delete_clock $clock
        incr removed
        break
      }
    }
  }
  if {!$removed} {
    error "power: no clock on port $port"
  }
}

# POWER
report_power -digits 6 > $out/groups.rpt
fdc_power_write $out/instances.tsv

# PIN SLEWS
# The slews and toggle rate that each listed input pin's internal power is
# read at, so that its state-dependent groups can be weighed again
set listed [open $::env(POWER_PINS)]
set output [open $out/pins.tsv w]
while {[gets $listed name] >= 0} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "power: listed pin $name not found"
  }
  puts $output [join [list $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
    [lindex [get_property $pin activity] 0]] "\t"]
}
close $listed
close $output

# CLOCK PINS
# Data pins keep their duty but stop toggling, so that a register's internal
# power is what its clock pin draws. A chip select is also held off, which
# leaves an SRAM's clock pin at its deselected energy.
set quiet [open $::env(POWER_QUIET)]
set count 0
while {[gets $quiet line] >= 0} {
  lassign [split $line "\t"] name duty
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "power: pin $name of the clock pin pass not found"
  }
  set_power_activity -pins $pin -density 0 -duty $duty
  incr count
}
close $quiet
puts "power: $count pins held for the clock pin pass"
fdc_power_write $out/clock_pins.tsv
