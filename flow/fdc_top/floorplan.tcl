# DIE FROM THE PARTITION
# The die is built around a 2 x 2 array of fdc_slice partitions of side S, all
# in R0, with channels C between them:
#
#   width  = west strip + 2 S + C + east column
#   height = south strip + 2 S + C + north margin
#
# The west strip (150 um) holds the camera receiver, FIFO, slicer and the
# sequencer, the south strip (150 um) the AHB slave, register bank and the
# clock, reset and scan pins. The east column is the 500 um PLL keep-out plus
# 40 um, so that the keep-out stays clear of the north-east partition, and it
# holds the run merger and the record FIFO below the keep-out. The north
# margin (20 um) carries the wires to the north pins.
#
# The partition straps are TopMetal1 at an 84 um pitch, so the array step
# S + C is the next multiple of 84 um above S + 20, and C must not exceed
# 30 um. With S = 1314 um the step is 1344 um (16 x 84), C = 30 um and, on
# the grid below, the die is 3,350 x 2,832 um (1.18:1).
#
# Partition origins sit on a 3.36 um grid, which holds whole sites (0.48 um)
# and whole tracks of both routing pitches (0.42 and 0.48 um), so partition
# pins land on the top's tracks in every copy.

set ::fdc_grid 3.36
set ::fdc_west_strip 150.0
set ::fdc_south_strip 150.0
set ::fdc_east_column 540.0
set ::fdc_north_margin 20.0
set ::fdc_min_channel 20.0
set ::fdc_max_channel 30.0
set ::fdc_keepout_size 500.0

proc fdc_snap_up {value} {
  set grid $::fdc_grid
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set fdc_db [ord::get_db]
set fdc_master [$fdc_db findMaster fdc_slice]
if {$fdc_master eq "NULL"} {
  error "floorplan: no master fdc_slice, check ADDITIONAL_LEFS"
}
set fdc_microns [$fdc_db getDbuPerMicron]
set ::fdc_side [expr {[$fdc_master getWidth] / double($fdc_microns)}]
if {abs([$fdc_master getHeight] - [$fdc_master getWidth]) > 1} {
  puts "floorplan: fdc_slice is not square, the height is used for rows of the array"
}
set ::fdc_side_y [expr {[$fdc_master getHeight] / double($fdc_microns)}]

# Strap pitch and offsets from the partition's own VDD and VSS pins
proc fdc_strap_positions {master net} {
  set microns [[ord::get_db] getDbuPerMicron]
  set centers {}
  set width 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
        set width [expr {([$box xMax] - [$box xMin]) / double($microns)}]
      }
    }
  }
  return [list [lsort -real -unique $centers] $width]
}

lassign [fdc_strap_positions $fdc_master VDD] fdc_vdd_centers ::fdc_strap_width
lassign [fdc_strap_positions $fdc_master VSS] fdc_vss_centers fdc_vss_width
if {[llength $fdc_vdd_centers] < 2 || [llength $fdc_vss_centers] < 1} {
  error "floorplan: fdc_slice has no TopMetal1 supply straps to continue"
}
set ::fdc_strap_pitch [expr {[lindex $fdc_vdd_centers 1] - [lindex $fdc_vdd_centers 0]}]
set ::fdc_vdd_offset [lindex $fdc_vdd_centers 0]
set ::fdc_vss_offset [lindex $fdc_vss_centers 0]
puts [format "floorplan: partition %.2f x %.2f um, TopMetal1 straps %.2f um wide at %.2f um pitch, VDD at %.2f, VSS at %.2f" \
  $::fdc_side $::fdc_side_y $::fdc_strap_width $::fdc_strap_pitch $::fdc_vdd_offset $::fdc_vss_offset]

# ARRAY
set ::fdc_step [expr {ceil(($::fdc_side + $::fdc_min_channel) / $::fdc_strap_pitch) * $::fdc_strap_pitch}]
set ::fdc_channel [expr {$::fdc_step - $::fdc_side}]
if {$::fdc_channel > $::fdc_max_channel + 1e-6} {
  error [format "floorplan: a partition of %.2f um leaves %.2f um channels on the %.0f um strap grid" \
    $::fdc_side $::fdc_channel $::fdc_strap_pitch]
}
set ::fdc_step_y [expr {$::fdc_side_y + $::fdc_channel}]
set ::fdc_array_x [fdc_snap_up $::fdc_west_strip]
set ::fdc_array_y [fdc_snap_up $::fdc_south_strip]

set ::fdc_die_width [fdc_snap_up [expr {$::fdc_array_x + $::fdc_step + $::fdc_side + $::fdc_east_column}]]
set ::fdc_die_height [fdc_snap_up [expr {$::fdc_array_y + $::fdc_step_y + $::fdc_side_y + $::fdc_north_margin}]]

# KEEP-OUT
set ::fdc_keepout [list [expr {$::fdc_die_width - $::fdc_keepout_size}] \
  [expr {$::fdc_die_height - $::fdc_keepout_size}] $::fdc_die_width $::fdc_die_height]

puts [format "floorplan: die %.2f x %.2f um, array at (%.2f, %.2f), step %.2f um, channel %.2f um" \
  $::fdc_die_width $::fdc_die_height $::fdc_array_x $::fdc_array_y $::fdc_step $::fdc_channel]

# DIODE ROW
# The one row of the channel between the partition rows that keeps its sites,
# next to the upper partitions and clear of their 6 um row halo
set fdc_row_height 3.78
set fdc_row_halo 6.0
set fdc_upper_edge [expr {$::fdc_array_y + $::fdc_step_y}]
set fdc_diode_y [expr {floor(($fdc_upper_edge - $fdc_row_halo - $fdc_row_height) / $fdc_row_height + 1e-6) * $fdc_row_height}]
set ::fdc_diode_row [list [expr {$::fdc_array_x - 10.0}] $fdc_diode_y \
  [expr {$::fdc_array_x + $::fdc_step + $::fdc_side + 10.0}] [expr {$fdc_diode_y + $fdc_row_height}]]

# CORE
# There is no ring, and the straps are the block's pins. The core is inset
# from the die by five sites at the sides and one row at the bottom and top,
# as in the partition, so that the rails, contacts and implants of the edge
# rows and the vias from the lowest rail up to the straps stay inside the
# die. The inset keeps the rows on multiples of the row height from the die
# origin, and the sites on the 0.48 um grid of the partition origins.
set ::fdc_core_inset_x 2.4
set ::fdc_core_inset_y 3.78
set ::env(DIE_AREA) [list 0 0 $::fdc_die_width $::fdc_die_height]
set ::env(CORE_AREA) [list $::fdc_core_inset_x $::fdc_core_inset_y \
  [expr {$::fdc_die_width - $::fdc_core_inset_x}] [expr {$::fdc_die_height - $::fdc_core_inset_y}]]
