source [file join [file dirname [info script]] floorplan.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal1 continues the partition straps on their pitch and offsets, so
# that each partition strap lies under a top strap of its own net. pdngen
# counts an offset from the core's edge to the strap's centre line.
set pitch $::fdc_strap_pitch
set vdd_offset [expr {fmod($::fdc_array_x + $::fdc_vdd_offset - $::fdc_core_inset_x, $pitch)}]
set vss_offset [expr {fmod($::fdc_array_x + $::fdc_vss_offset - $::fdc_core_inset_x, $pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $::fdc_strap_width -pitch $pitch -offset $vdd_offset -nets VDD
add_pdn_stripe -grid top -layer TopMetal1 -width $::fdc_strap_width -pitch $pitch -offset $vss_offset -nets VSS

# Metal5 runs midway between two rails (which lie on multiples of 3.78 um
# from the core's lower edge), so that it never covers a rail and the
# stacked vias from the rails to TopMetal1 pass it. Its offsets count from
# the core's lower edge too.
# The pair is shifted by whole rows until neither strap crosses the channel
# between the partition rows, whose horizontal tracks all carry signals.
set row_height 3.78
set row_pair [expr {2 * $row_height}]
set metal5_width 2.0
set metal5_pitch [expr {10 * $row_pair}]
set channel_low [expr {$::fdc_array_y + $::fdc_side - $metal5_width}]
set channel_high [expr {$::fdc_array_y + $::fdc_step_y + $metal5_width}]
for {set shift 0} {$shift < 20} {incr shift} {
  set vdd_strap [expr {$row_height / 2.0 + $shift * $row_height}]
  set vss_strap [expr {$vdd_strap + 5 * $row_pair}]
  set clear 1
  foreach strap [list $vdd_strap $vss_strap] {
    set first [expr {$::fdc_core_inset_y + $strap}]
    set next [expr {$first + ceil(($channel_low - $first) / $metal5_pitch) * $metal5_pitch}]
    if {$next < $channel_high} {
      set clear 0
    }
  }
  if {$clear} {
    break
  }
}
if {!$clear} {
  error "pdn: no Metal5 strap offset keeps the channel between the partition rows clear"
}
add_pdn_stripe -grid top -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $vdd_strap -nets VDD
add_pdn_stripe -grid top -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $vss_strap -nets VSS
puts [format "pdn: Metal5 straps of VDD at %.2f um and VSS at %.2f um from the core edge, every %.2f um" $vdd_strap $vss_strap $metal5_pitch]

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# RECORD FIFO SRAMS
# Turned to R270, the SRAM supply pins are horizontal Metal4 bars: VDD! in the
# 47 um band at the pin edge, VDDARRAY! from 53 um and VSS! across. The top's
# TopMetal1 straps cross both bands (macros.tcl places the SRAMs so), and
# this grid only adds the stacked vias from them down to Metal4.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

# PARTITION STRAPS
source [file join [file dirname [info script]] partition_straps.tcl]
