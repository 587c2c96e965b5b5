# Timing view of one corner and the abstract, from the routed partition. The
# SDC is read without its set_driving_cell lines, because the model would
# otherwise count the port driver into every arc. Each corner has its own
# session and its own parasitics (SPEF_IN, from flow/common/extract_def.tcl),
# maximum RC at the slow corner and minimum RC at the fast one.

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

read_spef $::env(SPEF_IN)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name fdc_slice_$corner $::env(VIEW_DIR)/fdc_slice_$corner.lib
if { $corner ne "slow" } {
  exit
}
set lef_file $::env(VIEW_DIR)/fdc_slice.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# PIN DIODES IN THE ABSTRACT
# The top's antenna check sees a pin diode only through the abstract's
# ANTENNADIFFAREA, so every input but the clock must carry one.
set input [open $lef_file]
set pin ""
set protected {}
foreach line [split [read $input] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*ANTENNADIFFAREA} $line]} {
    dict set protected $pin 1
  }
}
close $input
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] ne "CLOCK"
      && ![dict exists $protected [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {$missing ne ""} {
  error "views: [llength $missing] inputs have no diffusion area in the abstract: [lrange $missing 0 9]"
}
puts "views: [dict size $protected] pins carry diffusion area in the abstract"
