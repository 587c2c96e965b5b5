# READ DATA FLOPS AT THE SRAM PINS
# The record FIFO read path leaves only a few tenths of a nanosecond after the
# SRAM access, and global placement pulls its flops towards their loads. Each
# flop that a read data pin feeds, directly or through a few gates, is moved to
# the SRAM edge here, and detailed placement legalizes it.
set block [ord::get_db_block]
set microns [[ord::get_db] getDbuPerMicron]

proc fdc_is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# The flop that a read data load leads to through at most five gates,
# then the gates from the flop back to the load
proc fdc_flop_behind {iterm {depth 5}} {
  set inst [$iterm getInst]
  if {[fdc_is_flop $inst]} {
    return [expr {[[$iterm getMTerm] getName] eq "D" ? [list $inst] : {}}]
  }
  if {$depth == 0} {
    return {}
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        set chain [fdc_flop_behind $load [expr {$depth - 1}]]
        if {$chain ne ""} {
          return [concat $chain [list $inst]]
        }
      }
    }
  }
  return {}
}

# A read data flop takes the same bit of both SRAMs, whose pins stand at
# opposite ends of the two macros, so each cell goes to the mean of the
# places that its pins ask for.
set targets [dict create]
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set bounds [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      # Flop farthest west, then its gates towards the pin
      set chain [fdc_flop_behind $load]
      set x [expr {[$bounds xMin] - round((7 + 5 * [llength $chain]) * $microns)}]
      foreach inst $chain {
        dict lappend targets $inst [list $x $pin_y]
        set x [expr {$x + round(5 * $microns)}]
      }
    }
  }
}

dict for {inst places} $targets {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    lassign $place x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $places]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
puts "sram flops: [dict size $targets] cells moved towards the SRAM read data pins"
