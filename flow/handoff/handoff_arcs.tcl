# Worst slack from and to every port at one corner, for the level itself
# (MODE own: netlist and SPEF) or for its timing model (MODE model: the
# Liberty cell alone in a wrapper). Both read the same SDC with plain port
# delays, so the two lists compare port by port. The derates stay in both:
# the model's delay arcs leave them out, and a user applies them, as the
# top does.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {$::env(MODE) eq "own"} {
  read_spef $::env(SPEF)
}

# CONSTRAINTS
# With the tree taken as not built, the SDC helper gives each port delay
# against the clock edge at the port, with no reference register.
set ::clock_tree_built 0
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {$::env(MODE) eq "own"} {
  read_spef $::env(SPEF)
}

# ASYNCHRONOUS INPUTS
# The level bounds the wire from an asynchronous input to its first register
# by a maximum delay that leaves the clock latency out, and a model cannot
# carry such a bound: its setup arc is the requirement against the clock at
# the pin. For these inputs both sessions drop the maximum delay and time
# the input against each clock that the model relates it to, so that the
# arc is compared with the level's own timing against that clock.
# The maximum delay is set on all of them in one command, and is removed so.
set async_ports {}
foreach {name clock} $::env(ASYNC_TIMING) {
  set port [get_ports $name]
  if {$port eq ""} {
    error "arcs: no port $name for an asynchronous input"
  }
  if {$name ni $async_ports} {
    lappend async_ports $name
  }
}
if {$async_ports ne ""} {
  unset_path_exceptions -setup -from [get_ports $async_ports]
  foreach {name clock} $::env(ASYNC_TIMING) {
    set_input_delay 0.0 -clock [get_clocks $clock] -add_delay [get_ports $name]
  }
}

# PORTS
proc port_slack {side direction port} {
  set worst ""
  foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc by_name {ports} {
  set named {}
  foreach port $ports {
    lappend named [list [get_full_name $port] $port]
  }
  return [lsort -dictionary -index 0 $named]
}

set report [open $::env(REPORT) w]
foreach entry [by_name [all_inputs]] {
  lassign $entry name port
  if {$name in $clock_ports} { continue }
  foreach side {max min} {
    puts $report [format "input %s %s %s" $name $side [port_slack $side -from $port]]
  }
}
foreach entry [by_name [all_outputs]] {
  lassign $entry name port
  foreach side {max min} {
    puts $report [format "output %s %s %s" $name $side [port_slack $side -to $port]]
  }
}
close $report
