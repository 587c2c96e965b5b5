# REFERENCE PIN SHAPES
# Places every signal port on its shape in a released abstract, so that the
# level keeps the pins that chip integration already holds.
proc fdc_place_reference_pins {reference} {
  set block [ord::get_db_block]
  set lef [open $reference]
  set pin ""
  set layer ""
  set use SIGNAL
  set placed 0
  foreach line [split [read $lef] \n] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set layer ""
      set use SIGNAL
    } elseif {$pin ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
    } elseif {[regexp {^  END (\S+)} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$pin ne "" && $use ni {POWER GROUND} && $layer ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "pins: $pin of $reference is no port of the netlist"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      place_pin -pin_name $pin -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      incr placed
    }
  }
  close $lef
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$placed != $ports} {
    error "pins: $placed of $ports signal ports placed from $reference"
  }
  return $placed
}
