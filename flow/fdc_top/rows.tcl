# IHP needs no taps: rows are only cut around the macros.
cut_rows -halo_width_x 6 -halo_width_y 6

# ROWS UNDER HARD BLOCKAGES
# cut_rows leaves the rows under placement blockages, and their rails would
# reach into the keep-out and the column channel. Each such row is split
# around every hard blockage.
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}

set split 0
foreach box $blockages {
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax]
        || [$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$bounds xMin]
    set row_y [$bounds yMin]
    set row_end [$bounds xMax]
    odb::dbRow_destroy $row

    set left_sites [expr {([$box xMin] - $row_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL \
        $left_sites $site_width
    }
    set right_x [expr {$row_x + (([$box xMax] - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_end - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL \
        $right_sites $site_width
    }
    incr split
  }
}
puts "rows: $split rows split around [llength $blockages] hard blockages"

# DIODE ROW
# Blocked until partition_antennas.tcl places the diodes there
source [file join [file dirname [info script]] floorplan.tcl]
create_blockage -region $::fdc_diode_row
