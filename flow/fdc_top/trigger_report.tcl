# Slack and wire length of the trigger outputs on the final top, slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
source $::env(SDC_IN)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. common extract_corner.tcl]
fdc_extract_corner slow $::env(SPEF_OUT)

# WIRE LENGTH
# From each trigger port back through buffers and inverters to its register,
# and from each encoder port forward to the first register
set block [ord::get_db_block]

proc fdc_wire_um {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}]
}

proc fdc_is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc fdc_signal_pins {inst output} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ($output ? [$pin isOutputSignal] : [$pin isInputSignal])} {
      lappend pins $pin
    }
  }
  return $pins
}

proc fdc_path_length {net output} {
  set length 0.0
  set nets 0
  while {$nets < 50} {
    set length [expr {$length + [fdc_wire_um $net]}]
    incr nets
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      if {[fdc_is_register $inst]} {
        return [list $length $nets $inst]
      }
      set onward [fdc_signal_pins $inst [expr {!$output}]]
      if {[llength $onward] == 1 && [llength [fdc_signal_pins $inst $output]] == 1} {
        set next [[lindex $onward 0] getNet]
      }
    }
    if {$next eq ""} {
      error "trigger report: the path ends at net [$net getName] without a register"
    }
    set net $next
  }
  error "trigger report: no register within 50 nets"
}

foreach port [get_ports {trig_* enc_*}] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  lassign [fdc_path_length $net [string match trig_* $name]] length nets register
  lassign [$register getLocation] x y
  puts [format "wire %-16s %8.1f um over %2d nets, to %s at (%.0f, %.0f)" $name $length $nets \
    [$register getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# SEQUENCER PLACE
set x_sum 0.0
set y_sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_sequencer.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
}
if {$count == 0} {
  error "trigger report: no sequencer cells"
}
puts [format "sequencer: %d cells, centre (%.0f, %.0f) um" $count \
  [ord::dbu_to_microns [expr {round($x_sum / $count)}]] [ord::dbu_to_microns [expr {round($y_sum / $count)}]]]

# SLACK
foreach port [get_ports trig_*] {
  report_checks -to $port -path_delay max -format end
}
report_checks -to [get_ports trig_*] -path_delay max -digits 3
