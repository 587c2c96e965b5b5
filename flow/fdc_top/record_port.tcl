# RECORD PORT STAGE AT THE EAST PINS
# The 64 rec_tdata registers launch the record outputs and capture rec_tready
# through their load enable, so both 4.3 ns port budgets end at them. Global
# placement leaves them west of the record FIFO SRAMs, with the outputs and
# the rec_tready fan-out crossing the column twice. Each register moves to
# the strip between the SRAMs and the east edge, at the height of its pin,
# and the cells between rec_tready and the registers' D pins follow their
# loads, nearest the registers first. The clock tree then sets the
# registers' arrival with the rest of the core clock.
set block [ord::get_db_block]
set record_depth 8

proc fdc_record_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fdc_record_combinational {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] eq "NULL" && ![$master isBlock] && [$master getType] eq "CORE"}]
}

# The strip east of the SRAMs, clear of their halo
set strip_x 0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    set strip_x [expr {max($strip_x, [[$inst getBBox] xMax])}]
  }
}
if {$strip_x == 0} {
  error "record port: the record FIFO SRAMs are not placed"
}
set strip_x [expr {$strip_x + [ord::microns_to_dbu 7.0]}]

# Registers to their pins
set registers {}
foreach bterm [$block getBTerms] {
  if {![string match rec_tdata* [$bterm getName]]} {
    continue
  }
  lassign [fdc_chain_back [$bterm getNet]] register chain
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  $register setLocation $strip_x $pin_y
  $register setPlacementStatus PLACED
  set x [expr {$strip_x + [[$register getMaster] getWidth]}]
  foreach inst $chain {
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED
  }
  lappend registers $register
}
if {[llength $registers] != 64} {
  error "record port: expected 64 rec_tdata registers, found [llength $registers]"
}

# Cells behind the registers' D pins, with their distance from the registers
set behind [dict create]
set front {}
foreach register $registers {
  lappend front [$register findITerm D]
}
for {set depth 1} {$depth <= $record_depth && $front ne ""} {incr depth} {
  set next {}
  foreach input $front {
    set net [$input getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![fdc_record_combinational $inst] || [dict exists $behind $inst]} {
        continue
      }
      dict set behind $inst $depth
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend next $pin
        }
      }
    }
  }
  set front $next
}

# Cells ahead of rec_tready
set ahead [dict create]
set nets [list [[$block findBTerm rec_tready] getNet]]
for {set depth 1} {$depth <= $record_depth && $nets ne ""} {incr depth} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![fdc_record_combinational $inst] || [dict exists $ahead $inst]} {
        continue
      }
      dict set ahead $inst 1
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend next [$pin getNet]
        }
      }
    }
  }
  set nets $next
}

# The fan-out between them follows its loads
set fanout {}
dict for {inst depth} $behind {
  if {[dict exists $ahead $inst]} {
    lappend fanout [list $depth $inst]
  }
}
foreach entry [lsort -integer -index 0 $fanout] {
  set inst [lindex $entry 1]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [fdc_record_location [$load getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
}
puts "record port: 64 registers at the east pins, [llength $fanout] rec_tready fan-out cells after them"
