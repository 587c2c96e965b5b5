source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set microns [[ord::get_db] getDbuPerMicron]

proc fdc_place {inst x y orient} {
  set microns [[ord::get_db] getDbuPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orient]
}

# PARTITION ARRAY
# Slice k of the line goes to column k % 2 and row k / 2: u_slice0 south-west,
# u_slice1 south-east, u_slice2 north-west, u_slice3 north-east. The scan
# chains run through them in the same order.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fdc_slice"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
if {[llength $partitions] != 4} {
  error "macros: expected four fdc_slice instances, found [llength $partitions]"
}
foreach entry [lsort -index 0 $partitions] {
  lassign $entry name inst
  if {![regexp {u_slice([0-3])$} $name -> index]} {
    error "macros: partition $name is not one of u_slice0 to u_slice3"
  }
  set x [expr {$::fdc_array_x + ($index % 2) * $::fdc_step}]
  set y [expr {$::fdc_array_y + ($index / 2) * $::fdc_step_y}]
  fdc_place $inst $x $y R0
}

# RECORD FIFO SRAMS
# Both are turned to R270, which puts the pin edge on the west side, facing
# the merger and FIFO logic. They stand one above the other below the
# keep-out, at least 40 um in from the east edge so that the rec_* wires can
# pass. Turned, their supply bars run east to west, so they take their
# supply from the top's TopMetal1 straps crossing them: the column is chosen
# so that a VDD strap runs down the middle of the 47 um VDD! band at the pin
# edge, and the VDDARRAY! band beyond it gets the next two.
set east_margin 40.0
set vdd_band_middle 23.5
set keepout_gap 20.0
set sram_gap 40.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set upper [lsearch -inline -glob -index 0 $srams *u_rec_hi*]
set lower [lsearch -inline -glob -index 0 $srams *u_rec_lo*]
if {[llength $srams] != 2 || $upper eq "" || $lower eq ""} {
  error "macros: expected the SRAMs of u_rec_lo and u_rec_hi, found [llength $srams] SRAMs"
}
set sram_master [[lindex $upper 1] getMaster]
set turned_width [expr {[$sram_master getHeight] / double($microns)}]
set turned_height [expr {[$sram_master getWidth] / double($microns)}]

set vdd_phase [expr {fmod($::fdc_array_x + $::fdc_vdd_offset, $::fdc_strap_pitch)}]
set sram_x_max [expr {$::fdc_die_width - $east_margin - $turned_width}]
set strap [expr {$vdd_phase + floor(($sram_x_max + $vdd_band_middle - $vdd_phase) / $::fdc_strap_pitch) * $::fdc_strap_pitch}]
set sram_x [expr {floor(($strap - $vdd_band_middle) / $::fdc_grid) * $::fdc_grid}]
set upper_y [expr {floor(([lindex $::fdc_keepout 1] - $keepout_gap - $turned_height) / $::fdc_grid) * $::fdc_grid}]
set lower_y [expr {floor(($upper_y - $sram_gap - $turned_height) / $::fdc_grid) * $::fdc_grid}]
fdc_place [lindex $upper 1] $sram_x $upper_y R270
fdc_place [lindex $lower 1] $sram_x $lower_y R270
