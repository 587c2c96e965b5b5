# SEQUENCER AT THE NORTH END OF THE WEST STRIP
# The global placer pulls the sequencer towards the register bank in the
# south strip, five millimetres of wire from the encoder and trigger pins,
# and it does not keep a region. Its cells are moved here into a box below
# those pins, keeping their order, and detailed placement legalizes them.
source [file join [file dirname [info script]] floorplan.tcl]
set block [ord::get_db_block]
set density 0.4
set row_halo 6.0
set north_gap 8.0

set cells {}
set area 0.0
foreach inst [$block getInsts] {
  if {[string match u_sequencer.* [$inst getName]]} {
    lappend cells $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
if {$cells eq ""} {
  error "sequencer place: no u_sequencer cells"
}

# Box under the north pins, as tall as the density asks
set box_x1 0.0
set box_x2 [expr {$::fdc_array_x - $row_halo}]
set box_y2 [expr {$::fdc_die_height - $north_gap}]
set box_y1 [expr {$box_y2 - $area / $density / ($box_x2 - $box_x1)}]
if {$box_y1 < $::fdc_array_y + $::fdc_step_y} {
  error "sequencer place: [format %.0f $area] um2 of cells do not fit beside the north-west partition"
}

# The placer's spread along the south strip becomes the box's height
set x_low [lindex [[lindex $cells 0] getLocation] 0]
set x_high $x_low
set y_low [lindex [[lindex $cells 0] getLocation] 1]
set y_high $y_low
foreach inst $cells {
  lassign [$inst getLocation] x y
  set x_low [expr {min($x_low, $x)}]
  set x_high [expr {max($x_high, $x)}]
  set y_low [expr {min($y_low, $y)}]
  set y_high [expr {max($y_high, $y)}]
}
set x_span [expr {max(1, $x_high - $x_low)}]
set y_span [expr {max(1, $y_high - $y_low)}]
foreach inst $cells {
  lassign [$inst getLocation] x y
  set new_x [expr {$box_x1 + ($y - $y_low) / double($y_span) * ($box_x2 - $box_x1 - 5.0)}]
  set new_y [expr {$box_y1 + ($x - $x_low) / double($x_span) * ($box_y2 - $box_y1 - 4.0)}]
  $inst setLocation [ord::microns_to_dbu $new_x] [ord::microns_to_dbu $new_y]
  $inst setPlacementStatus PLACED
}
puts [format "sequencer place: %d cells, %.0f um2, moved into (%.1f %.1f) (%.1f %.1f)" \
  [llength $cells] $area $box_x1 $box_y1 $box_x2 $box_y2]
