# SETTINGS
set settings [dict create threads 3 effort medium blackbox "" macro_lib "" macro_lef "" resets ""]
set sources {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    dict set settings $key $value
  } else {
    lappend sources $word
  }
}
foreach key {top sdc out lib_dir dont_use} {
  if {![dict exists $settings $key]} { error "synth.tcl: $key= is missing" }
}
set top [dict get $settings top]
set out [dict get $settings out]
set lib_dir [dict get $settings lib_dir]
file mkdir $out

set_thread_count [dict get $settings threads]

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
foreach view [dict get $settings macro_lib] {
  read_liberty $view
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $lib_dir/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef -library $kit/sg13g2_sram/lef/$sram.lef
}
foreach view [dict get $settings macro_lef] {
  read_lef -library $view
}

# CELL LIST
set dont_use {}
set list [open [dict get $settings dont_use] r]
foreach line [split [read $list] \n] {
  if {[regexp {^\s*(sg13g2_\w+)} $line -> cell]} { lappend dont_use $cell }
}
close $list
if {![llength $dont_use]} { error "synth.tcl: no dont-use cells read" }
set_dont_use -quiet $dont_use

# DESIGN
foreach box [dict get $settings blackbox] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# Registers keep their names and polarity so that the sign-off RTL check and
# the equivalence checker can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength [dict get $settings resets]]} {
  set_reset_inputs [split [dict get $settings resets] ,]
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# SYNTHESIS
synthesize -effort [dict get $settings effort] -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area >> $out/cells.rpt
report_checks -path_count 20 -format end > $out/timing.rpt
report_checks > $out/worst_path.rpt
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -to [all_registers -clock $name -data_pins] > $out/worst_$name.rpt
}
report_estimate > $out/estimate.rpt

write_netlist $out/$top.v
