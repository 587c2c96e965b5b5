source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
proc fdc_dbu {value} {
  return [expr {round($value * [[ord::get_db] getDbuPerMicron])}]
}

# PLL KEEP-OUT
# No cells and no shapes of any net on any layer, the power grid included
lassign $::fdc_keepout x1 y1 x2 y2
create_blockage -region [list $x1 $y1 $x2 $y2]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [fdc_dbu $x1] [fdc_dbu $y1] [fdc_dbu $x2] [fdc_dbu $y2]
  }
}

# CHANNEL BETWEEN PARTITION COLUMNS
# The 30 um channel between the columns holds only a VSS strap, so rows
# there would have no VDD. It is kept for wires, and the blockage reaches
# past the rows that are cut around the partitions at either end.
set row_reach 10.0
set channel_x1 [expr {$::fdc_array_x + $::fdc_side}]
set channel_x2 [expr {$::fdc_array_x + $::fdc_step}]
set channel_y1 [expr {$::fdc_array_y - $row_reach}]
set channel_y2 [expr {$::fdc_array_y + $::fdc_step_y + $::fdc_side_y + $row_reach}]
create_blockage -region [list $channel_x1 $channel_y1 $channel_x2 $channel_y2]

# CHANNEL BETWEEN PARTITION ROWS
# Repair buffers and read multiplexer gates placed here drove the
# configuration buses of u_slice2 and u_slice3 along the channel, which then
# overflowed. Only the row next to the upper partitions keeps its sites, for
# the diodes at their south pins (rows.tcl blocks it until then). The buses
# then reach those pins straight over the lower partitions.
create_blockage -region [list [lindex $::fdc_diode_row 0] [expr {$::fdc_array_y + $::fdc_side - $row_reach}] \
  [lindex $::fdc_diode_row 2] [lindex $::fdc_diode_row 1]]

# SCAN FLOPS
source [file join $::env(PROJECT_ROOT) flow common scan_swap.tcl]
