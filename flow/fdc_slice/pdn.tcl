# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are given from the die's west edge and run to the
# outline, where the top continues them. They are the partition's supply pins.
set block [ord::get_db_block]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set strap_width 4.0

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Each net is given on its own, because a VDD and VSS pair starts with VSS.
# pdngen counts the offset from the core edge to the strap's centre line.
foreach net {VDD VSS} {
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $strap_width \
    -pitch $::env(STRAP_PITCH) -offset [expr { $::env(STRAP_${net}_OFFSET) - $core_x0 }] \
    -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps run east to west between the TopMetal1 straps, midway
# between two rails. Centred on a rail, the straps left pdngen unable to
# join the rails around them to TopMetal1 (PDN-0179).
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach net {VDD VSS} {
  add_pdn_stripe -grid core -layer Metal5 -nets $net -width $::env(CORE_STRAP_WIDTH) \
    -pitch [expr { $::env(CORE_STRAP_ROWS) * $row_height }] \
    -offset [expr { $::env(CORE_STRAP_${net}_ROW) * $row_height }]
}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# In R0 and MX the Metal4 supply bars are vertical, so Metal5 straps cross
# them. The 30 um pitch puts VDD straps over the 47 um VDD! band at the pin
# edge as well as over the VDDARRAY! band.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match RM_IHPSG13_* $master] && [lsearch $sram_masters $master] < 0 } {
    lappend sram_masters $master
  }
}

define_pdn_grid -macro -name sram_upright -cells $sram_masters -orient {R0 R180 MX MY} \
  -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 30.0 -offset 8.0 -spacing 13.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Turned, the bars lie parallel to Metal5. The core's TopMetal1 straps pass
# over them, and stacked vias join the two.
define_pdn_grid -macro -name sram_turned -cells $sram_masters -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
