# Timing view of one corner and the abstract, from the routed partition. The
# SDC is read without its set_driving_cell lines, because the model would
# otherwise count the port driver into every arc. Each corner has its own
# session and its own parasitics, maximum RC at the slow corner and minimum
# RC at the fast one.

set corner $::env(CORNER)
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cell_lib sram_suffix

read_liberty $::env(LIB_DIR)/$cell_lib.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_suffix.lib
}
read_db $::env(DB_IN)

set sdc_in [open $::env(SDC_IN)]
set sdc_out [open $::env(VIEW_DIR)/fdc_slice_views.sdc w]
foreach line [split [read $sdc_in] \n] {
  if { ![string match *set_driving_cell* $line] } {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $::env(VIEW_DIR)/fdc_slice_views.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. common extract_corner.tcl]
fdc_extract_corner $corner $::env(VIEW_DIR)/fdc_slice_$corner.spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name fdc_slice_$corner $::env(VIEW_DIR)/fdc_slice_$corner.lib
if { $corner ne "slow" } {
  exit
}
set lef_file $::env(VIEW_DIR)/fdc_slice.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# PIN DIFFUSION
# The abstract writer gives each pin the gate area behind it but not the
# diodes and drivers on its net, so the top's antenna check would miss the
# pin diodes. Their diffusion area is added to every pin that lacks it.
set diffusion {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set area 0.0
  foreach iterm [$net getITerms] {
    foreach entry [[$iterm getMTerm] getDiffArea] {
      set area [expr {$area + [lindex $entry 0]}]
    }
  }
  if {$area > 0} {
    dict set diffusion [$bterm getName] $area
  }
}
set input [open $lef_file]
set lines [split [read $input] \n]
close $input
set output [open $lef_file w]
set pin ""
set added 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set pending [dict exists $diffusion $pin]
  } elseif {$pin ne "" && [regexp {ANTENNADIFFAREA} $line]} {
    set pending 0
  } elseif {$pin ne "" && $pending && [regexp {^\s*(PORT|ANTENNAPARTIAL|ANTENNAMODEL|ANTENNAGATEAREA)} $line]} {
    puts $output [format "    ANTENNADIFFAREA %.4f ;" [dict get $diffusion $pin]]
    set pending 0
    incr added
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
  puts $output $line
}
close $output
puts "views: diffusion area added to $added of [dict size $diffusion] pins"

