set run $::env(RUN_DIR)
set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $run/layout/final.v
link_design fdc_slice
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
read_spef $run/parasitics/$corner.spef

# CLASSES
set srams {
  u_buf_bf {B_CLK A_CLK} B_DOUT u_linebuf.bf_word*
  u_buf_df {B_CLK A_CLK} B_DOUT u_linebuf.df_word*
  u_buf_tr {B_CLK A_CLK} B_DOUT u_linebuf.tr_word*
  u_gain   {A_CLK}       A_DOUT u_prefetch.read_word*
}
proc registers {pattern} {
  set found {}
  foreach cell [get_cells $pattern] {
    if {[string match sg13g2_*df* [get_property $cell ref_name]]} { lappend found $cell }
  }
  return $found
}
set read_registers {}
foreach {sram clocks data registers} $srams {
  lappend read_registers {*}[registers $registers]
}
set sram_inputs {}
foreach {sram clocks data registers} $srams {
  foreach pin [get_pins $sram.u_macro/*] {
    if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
      lappend sram_inputs $pin
    }
  }
}

proc data_start {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start [lindex $pins 0]
  foreach pin $pins {
    if {![sta::is_clock $pin]} { break }
    set start $pin
  }
  return $start
}

# Rows on stdout, tab separated:
#   class   NAME CHECK SLACK STARTPOINT ENDPOINT
#   arrival SRAM PIN LATE EARLY READ_MIN READ_MEAN READ_MAX LEAD
proc row {name check path_ends} {
  if {![llength $path_ends]} {
    puts "class\t$name\t$check\tnone\t-\t-"
    return
  }
  set worst [lindex $path_ends 0]
  set slack [format %.3f [sta::time_sta_ui [$worst slack]]]
  set end [get_full_name [$worst pin]]
  puts "class\t$name\t$check\t$slack\t[get_full_name [data_start $worst]]\t$end"
}

foreach {check delay} {setup max hold min} {
  foreach {sram clocks data registers} $srams {
    row "read $sram" $check [find_timing_paths -sort_by_slack -path_delay $delay -through [get_pins $sram.u_macro/$data*]]
  }
  foreach port {pix_valid cfg_req rst_n} {
    row "input $port" $check [find_timing_paths -sort_by_slack -path_delay $delay -from [get_ports $port]]
  }
  row "read registers out" $check [find_timing_paths -sort_by_slack -path_delay $delay -from $read_registers]
  row "sram inputs" $check [find_timing_paths -sort_by_slack -path_delay $delay -to $sram_inputs]
  row "into read registers" $check [find_timing_paths -sort_by_slack -path_delay $delay -to $read_registers]

  # Everything else, from the worst paths of each endpoint
  set special [dict create pix_valid 1 cfg_req 1 rst_n 1]
  foreach cell $read_registers { dict set special [get_full_name $cell] 1 }
  set others {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 3000 -endpoint_path_count 4 \
                      -sort_by_slack] {
    set start [data_start $path_end]
    set end [$path_end pin]
    set start_name [get_full_name $start]
    set start_owner [expr {[$start is_top_level_port] ? $start_name : [get_full_name [$start instance]]}]
    set end_owner [expr {[$end is_top_level_port] ? [get_full_name $end] : [get_full_name [$end instance]]}]
    if {[dict exists $special $start_owner] || [dict exists $special $end_owner]} continue
    if {[string match *u_macro* $start_owner] || [string match *u_macro* $end_owner]} continue
    lappend others $path_end
    break
  }
  row "other logic" $check $others
  row "all" $check [find_timing_paths -sort_by_slack -path_delay $delay]
}

# CLOCK ARRIVALS
foreach {sram clocks data registers} $srams {
  set times {}
  foreach cell [registers $registers] {
    lappend times [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
  }
  if {![llength $times]} { error "no read registers match $registers" }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach clock $clocks {
    set pin [get_pins $sram.u_macro/$clock]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts [format "arrival\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $sram $clock $late $early $low $mean $high \
            [expr {$mean - $late}]]
  }
}
