# PIN DIODES AND PORT BUFFERS
# The top reaches the partition pins with long wires, and on the channel
# between the partition columns it has no row for a diode of its own. Each
# input therefore gets a diode inside the partition, beside its pin, and its
# port buffer moves there too, so that the wire from the pin to the first
# gate is short. The abstract carries the diode's area on the pin. The clock
# pin is left to the top, whose tree drives it from a row beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "pin diodes: no sg13g2_antennanp in the libraries"
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set margin [expr {2 * $row_height}]

proc fdc_beside_pin {bterm core margin} {
  set pins [$bterm getBPins]
  if {$pins eq ""} {
    error "pin diodes: pin [$bterm getName] is not placed"
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $margin))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $margin))}]
  return [list $x $y]
}

set diodes 0
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set clock_load 0
  set has_diode 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock_load 1
    }
    if {[[$iterm getInst] getMaster] eq $diode_master} {
      set has_diode 1
    } else {
      lappend loads $iterm
    }
  }
  if {$clock_load || $has_diode} {
    continue
  }
  lassign [fdc_beside_pin $bterm $core $margin] x y

  set name "pin_diode_[$bterm getName]"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes

  # The port buffer, where the net has only that one load
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      $buffer setLocation $x [expr {$y + $row_height}]
      $buffer setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "pin diodes: $diodes diodes at inputs, $moved port buffers moved beside them"
