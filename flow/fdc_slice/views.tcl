# Timing view of one corner and the abstract, from the routed partition. The
# SDC is read without its set_driving_cell lines, because the model would
# otherwise count the port driver into every arc.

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

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name fdc_slice_$corner $::env(VIEW_DIR)/fdc_slice_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fdc_slice.lef
}
