# AHB READ CROSSING
# The read word u_regs.rdata is bounded from req_addr by the crossing bound
# alone, and timing repair leaves a path that meets it untouched. Its long
# wires were left on weak drivers, each slow edge slowing the next. Along
# the worst paths every driver whose output is slower than the limit below
# is sized up, or given a buffer at its pin where no larger cell exists.
# Delay cells stay where hold repair put them, because they serve the hold
# of the other paths into the read word.
set crossing_slew_limit 0.35
set crossing_paths 512

set crossing_sizes {
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4
  sg13g2_a21oi_1 sg13g2_a21oi_2 sg13g2_a21o_1 sg13g2_a21o_2 sg13g2_and2_1 sg13g2_and2_2
  sg13g2_and3_1 sg13g2_and3_2 sg13g2_and4_1 sg13g2_and4_2 sg13g2_nand2_1 sg13g2_nand2_2
  sg13g2_nand2b_1 sg13g2_nand2b_2 sg13g2_nor2_1 sg13g2_nor2_2 sg13g2_nor2b_1 sg13g2_nor2b_2
  sg13g2_nor3_1 sg13g2_nor3_2 sg13g2_or2_1 sg13g2_or2_2 sg13g2_or3_1 sg13g2_or3_2
  sg13g2_or4_1 sg13g2_or4_2 sg13g2_mux2_1 sg13g2_mux2_2
}

set block [ord::get_db_block]
set crossing_done {}
set crossing_sized 0
set crossing_buffered 0
set paths [find_timing_paths -from [get_cells u_ahb_slave.req_addr*] -to [get_cells u_regs.rdata*] \
  -path_delay max -group_path_count $crossing_paths -endpoint_path_count 16 -unique_paths_to_endpoint -sort_by_slack]
puts [format "crossing: worst slack before %.3f" [get_property [lindex $paths 0] slack]]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"
        || [get_property $pin slew_max] <= $crossing_slew_limit} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {$name in $crossing_done} {
      continue
    }
    lappend crossing_done $name
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dlygate* $master] || [string match *sdfrbp* $master]} {
      continue
    }
    if {[dict exists $crossing_sizes $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $crossing_sizes $master]]
      puts "crossing: $name $master to [dict get $crossing_sizes $master]"
      incr crossing_sized
    } else {
      set output [sta::sta_to_db_pin $pin]
      lassign [$output getAvgXY] found x y
      insert_buffer -net [[$output getNet] getName] -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name crossing_buffer -net_name crossing_buffered
      puts "crossing: $name ($master) gets a buffer at its output"
      incr crossing_buffered
    }
  }
}
estimate_parasitics -placement
set paths [find_timing_paths -from [get_cells u_ahb_slave.req_addr*] -to [get_cells u_regs.rdata*] \
  -path_delay max -group_path_count 1 -sort_by_slack]
puts [format "crossing: %d cells sized up, %d buffers, worst slack after %.3f" $crossing_sized \
  $crossing_buffered [get_property [lindex $paths 0] slack]]
