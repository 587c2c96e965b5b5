# Pinwheel of the four SRAMs. Each sits in one corner of the core, flush with
# two core edges, and turns its pin edge (the bottom edge in R0) to the core.
#
# The DF line buffer goes west, next to the pixel pins, because the live DF
# pair and its stored line D0 are interpolated as soon as the pair enters.
# The BF buffer goes east, where the classifier and the label pins are,
# because it is read twice for every label pair (B0 and B1). The TR buffer
# only feeds T into the classifier, so it takes the south edge.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc find_macro { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]]
         && [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# The location is the lower left corner of the turned macro, rounded down
# to the 5 nm manufacturing grid. place_macro would move it onto the
# routing tracks and off the core edge.
proc put_macro { inst orient x y } {
  set grid [ord::microns_to_dbu 0.005]
  $inst setOrient $orient
  $inst setLocation [expr { [ord::microns_to_dbu $x] / $grid * $grid }] \
    [expr { [ord::microns_to_dbu $y] / $grid * $grid }]
  $inst setPlacementStatus FIRM
}

# NORTH, GAIN TABLE
set gain [find_macro *u_gain*]
lassign [macro_size $gain] width height
put_macro $gain R0 $core_x0 [expr { $core_y1 - $height }]

# WEST, EAST AND SOUTH, LINE BUFFERS
# Turned by 90 degrees the long side runs north to south.
set west [find_macro *u_buf_df*]
lassign [macro_size $west] width height
put_macro $west R90 $core_x0 $core_y0

set east [find_macro *u_buf_bf*]
lassign [macro_size $east] width height
put_macro $east R270 [expr { $core_x1 - $height }] [expr { $core_y1 - $width }]

set south [find_macro *u_buf_tr*]
lassign [macro_size $south] width height
put_macro $south MX [expr { $core_x1 - $width }] $core_y0

foreach inst [list $gain $west $east $south] {
  set box [$inst getBBox]
  puts [format "macro %-24s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
