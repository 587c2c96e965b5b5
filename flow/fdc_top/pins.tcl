source [file join [file dirname [info script]] floorplan.tcl]

proc fdc_ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {$names eq ""} {
    error "pins: no port matches $args"
  }
  return $names
}

proc fdc_span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

set middle_y [expr {$::fdc_die_height / 2.0}]
set keepout_x [lindex $::fdc_keepout 0]
set keepout_y [lindex $::fdc_keepout 1]

# WEST: CAMERA
set_io_pin_constraint -pin_names [fdc_ports clk_cam rst_cam_n cam_valid cam_data*] \
  -region left:[fdc_span [expr {$middle_y - 500}] [expr {$middle_y + 500}]]

# EAST: RECORDS
# Beside the record FIFO SRAMs and below the keep-out
set microns [[ord::get_db] getDbuPerMicron]
set sram_low $::fdc_die_height
set sram_high 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set sram_low [expr {min($sram_low, [$box yMin] / double($microns))}]
    set sram_high [expr {max($sram_high, [$box yMax] / double($microns))}]
  }
}
if {$sram_high <= $sram_low} {
  error "pins: the record FIFO SRAMs are not placed"
}
set rec_low [expr {$sram_low + 100}]
set rec_high [expr {min($sram_high, $keepout_y - 40)}]
set_io_pin_constraint -pin_names [fdc_ports rec_*] \
  -region right:[fdc_span $rec_low $rec_high]

# SOUTH: FABRIC, CLOCK, RESET AND SCAN
set south_split [expr {$::fdc_array_x + $::fdc_side}]
set_io_pin_constraint -pin_names [fdc_ports clk_ahb rst_ahb_n ahb_*] \
  -region bottom:[fdc_span $::fdc_array_x [expr {$south_split - 60}]]
set_io_pin_constraint -pin_names [fdc_ports clk_core rst_core_n scan_en scan_mode scan_in* scan_out*] \
  -region bottom:[fdc_span $south_split [expr {$south_split + 400}]]

# NORTH: ENCODER AND ILLUMINATION
# Above the sequencer at the north end of the west strip, far from the keep-out
set_io_pin_constraint -pin_names [fdc_ports enc_a enc_b trig_line trig_strobe*] \
  -region top:[fdc_span 40 [expr {min(400, $keepout_x - 40)}]]

# RELEASE 1.0 PIN SHAPES
# Chip integration keeps the release 1.0 floorplan, so every signal pin is
# placed on its shape in that release's abstract. The regions above remain
# for the pins that the abstract does not hold.
source $::env(PROJECT_ROOT)/flow/common/reference_pins.tcl
set placed [fdc_place_reference_pins $::env(PROJECT_ROOT)/views/fdc_top_1.0/fdc_top.lef]
puts "pins: $placed signal ports placed as in release 1.0"
