# The partition straps are pins of the abstract, and pdngen keeps the top's
# straps a spacing away from them, which leaves the partitions cut off. Each
# one is drawn here, before pdngen, as a top strap of its net that runs 5 um
# past either edge of the partition, where the top's straps then join it.
set block [ord::get_db_block]
set microns [[ord::get_db] getDbuPerMicron]
set reach [expr {round(5.0 * $microns)}]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]

set drawn 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fdc_slice"} {
    continue
  }
  set transform [$inst getTransform]
  set bounds [$inst getBBox]
  foreach net_name {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        # Only the full-height straps, not the stubs at the edges
        if {[$rect dy] < [$bounds getDY] / 2} {
          continue
        }
        odb::dbSBox_create $swire $layer [$rect xMin] [expr {[$bounds yMin] - $reach}] \
          [$rect xMax] [expr {[$bounds yMax] + $reach}] STRIPE
        incr drawn
      }
    }
  }
}
puts "partition straps: $drawn drawn over the partitions"
if {$drawn == 0} {
  error "partition straps: no TopMetal1 strap pins found on fdc_slice"
}
