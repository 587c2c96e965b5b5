# Each partition input but the clock has a diode inside the partition, which
# the abstract gives as the pin's diffusion area. The clock pins get a diode
# beside them here, as does every top gate that a partition output drives,
# before the router's first pass.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "partition antennas: no sg13g2_antennanp in the libraries"
}

proc fdc_add_diode {block master net x y} {
  set name "partition_diode_[llength [$block getInsts]]"
  while {[$block findInst $name] ne "NULL"} {
    append name _
  }
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# The diode row between the partition rows is opened for them now
source [file join [file dirname [info script]] floorplan.tcl]
set microns [[ord::get_db] getDbuPerMicron]
set diode_box [lmap value $::fdc_diode_row {expr {round($value * $microns)}}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $diode_box} {
    odb::dbBlockage_destroy $blockage
  }
}

# Pins on the channel between the partition columns have no row within
# reach, and a diode legalized hundreds of microns away would only add wire.
proc fdc_row_near {block x y reach} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
        && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}

set inputs 0
set inside 0
set gates 0
set unprotected {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fdc_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set diffusion 0.0
    foreach entry [[$iterm getMTerm] getDiffArea] {
      set diffusion [expr {$diffusion + [lindex $entry 0]}]
    }
    if {[$iterm isInputSignal] && $diffusion > 0} {
      incr inside
    } elseif {[$iterm isInputSignal]} {
      # Beside the pin, just outside the partition edge that holds it
      lassign [$iterm getAvgXY] found x y
      set bounds [$inst getBBox]
      set step [expr {round(2.0 * [[ord::get_db] getDbuPerMicron])}]
      if {$x <= [$bounds xMin] + $step} {
        set x [expr {[$bounds xMin] - 3 * $step}]
      } elseif {$x >= [$bounds xMax] - $step} {
        set x [expr {[$bounds xMax] + $step}]
      } elseif {$y <= [$bounds yMin] + $step} {
        set y [expr {[$bounds yMin] - 3 * $step}]
      } else {
        set y [expr {[$bounds yMax] + $step}]
      }
      if {![fdc_row_near $block $x $y [expr {5 * $step}]]} {
        lappend unprotected "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      fdc_add_diode $block $diode_master $net $x $y
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          lassign [[$load getInst] getLocation] x y
          fdc_add_diode $block $diode_master $net $x $y
          incr gates
        }
      }
    }
  }
}
puts "partition antennas: $inside partition inputs with their own diode, $inputs diodes at the others, $gates at gates that partitions drive"
if {$unprotected ne ""} {
  error "partition antennas: [llength $unprotected] partition inputs have no diode and no row beside them: [lsort $unprotected]"
}

global_connect
detailed_placement
check_placement
