# Pins go on the longest stretch of each edge that no SRAM touches: pixels
# west, labels east, and configuration, clock, reset and scan south.

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr { $::env(MACRO_HALO) + 5.0 }]

# Longest interval along one edge that is free of the macros touching it.
proc free_stretch { edge margin } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set touch 1000
  switch $edge {
    left   { set low [$core yMin]; set high [$core yMax] }
    right  { set low [$core yMin]; set high [$core yMax] }
    bottom { set low [$core xMin]; set high [$core xMax] }
    top    { set low [$core xMin]; set high [$core xMax] }
  }
  set taken {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    set box [$inst getBBox]
    switch $edge {
      left   { set near [expr { abs([$box xMin] - [$core xMin]) < $touch }]
               set span [list [$box yMin] [$box yMax]] }
      right  { set near [expr { abs([$box xMax] - [$core xMax]) < $touch }]
               set span [list [$box yMin] [$box yMax]] }
      bottom { set near [expr { abs([$box yMin] - [$core yMin]) < $touch }]
               set span [list [$box xMin] [$box xMax]] }
      top    { set near [expr { abs([$box yMax] - [$core yMax]) < $touch }]
               set span [list [$box xMin] [$box xMax]] }
    }
    if { $near } { lappend taken $span }
  }
  set best {0 0}
  set start $low
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span span_low span_high
    if { $span_low - $start > [lindex $best 1] - [lindex $best 0] } {
      set best [list $start $span_low]
    }
    set start [expr { max($start, $span_high) }]
  }
  if { $high - $start > [lindex $best 1] - [lindex $best 0] } {
    set best [list $start $high]
  }
  set margin_dbu [ord::microns_to_dbu $margin]
  lassign $best first last
  return [list [ord::dbu_to_microns [expr { $first + $margin_dbu }]] \
               [ord::dbu_to_microns [expr { $last - $margin_dbu }]]]
}

set pixel_pins  [get_ports pix_*]
set label_pins  [get_ports lbl_*]
set south_pins  [get_ports {cfg_* clk rst_n scan_*}]

lassign [free_stretch left $margin] low high
puts [format "pins west  %8.2f %8.2f um" $low $high]
set_io_pin_constraint -pin_names $pixel_pins -region left:$low-$high

lassign [free_stretch right $margin] low high
puts [format "pins east  %8.2f %8.2f um" $low $high]
set_io_pin_constraint -pin_names $label_pins -region right:$low-$high

lassign [free_stretch bottom $margin] low high
puts [format "pins south %8.2f %8.2f um" $low $high]
set_io_pin_constraint -pin_names $south_pins -region bottom:$low-$high

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

# RELEASE 1.0 PIN SHAPES
# The top's floorplan holds the partition's pins where release 1.0 put them,
# so every signal pin goes back on its shape in that release's abstract.
# The regions above only decide the first placement.
source $::env(PROJECT_ROOT)/flow/common/reference_pins.tcl
set placed [fdc_place_reference_pins $::env(PROJECT_ROOT)/views/fdc_slice_1.0/fdc_slice.lef]
puts "pins: $placed signal ports placed as in release 1.0"

# Keep the pins where the floorplan put them, since the top reads them
# from the abstract before placement.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
