# Slack of the grade 2 path classes and the record FIFO clock arrivals for
# one mode and corner, on a final DEF and a SPEF of that corner.
#
# Environment: LEF_FILES, LIBERTY_FILES, DEF_IN, SPEF_IN, SDC_IN, MODE.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_IN)
read_spef $::env(SPEF_IN)

set ::clock_tree_built 1
source $::env(SDC_IN)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

proc fdc_worst {label delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    error "classes: no timed path for $label $delay"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "class\t%s\t%s\t%.3f\t%s\t%s" $label $delay [get_property $path slack] $start $end]
}

# GROUPS
# Tie cells of the scan flops carry the flop's name with a suffix.
proc fdc_registers {pattern} {
  set registers {}
  foreach cell [get_cells $pattern] {
    if {[get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] ne ""} {
      lappend registers $cell
    }
  }
  return $registers
}
set read_registers [fdc_registers {u_record_fifo.read_data*DFF*}]
set output_registers [fdc_registers {u_record_fifo.rec_tdata*DFF*}]
set record_outputs [get_ports {rec_tdata* rec_tlast}]
set request_address [get_cells u_ahb_slave.req_addr*]
set read_word [get_cells u_regs.rdata*]
set partition_pins [get_pins {u_slice*/pix_valid u_slice*/cfg_req}]
set label_invalid [get_cells u_slicer.label_invalid*]
if {[llength $read_registers] != 64 || [llength $output_registers] != 64 || [llength $record_outputs] != 65 || [llength $read_word] == 0 \
    || [llength $partition_pins] != 8 || [llength $label_invalid] != 1} {
  error "classes: a group is missing from the netlist"
}

# CLASSES
# The AHB crossing has a bound and no hold check.
foreach delay {max min} {
  foreach sram {u_rec_lo u_rec_hi} {
    fdc_worst "sram_read_$sram" $delay -from [get_cells u_record_fifo.$sram.u_macro] -to $read_registers
    fdc_worst "sram_inputs_$sram" $delay -to [get_cells u_record_fifo.$sram.u_macro]
  }
  fdc_worst read_registers_out $delay -from $read_registers
  fdc_worst record_outputs $delay -to $record_outputs
  fdc_worst rec_tready $delay -from [get_ports rec_tready]
  fdc_worst rec_tready_to_output_registers $delay -from [get_ports rec_tready] -to $output_registers
  if {$delay eq "max"} {
    fdc_worst ahb_read_crossing $delay -from $request_address -to $read_word
  }
  fdc_worst label_invalid $delay -to $label_invalid
  fdc_worst partition_pins $delay -to $partition_pins
  fdc_worst all $delay
}

# CLOCK ARRIVALS
# Late rise arrival at each SRAM clock pin and the mean, least and largest
# at the read registers that the SRAM feeds
proc fdc_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
proc fdc_clock_arrival {register} {
  return [get_property [get_pins -of_objects $register -filter "lib_pin_name == CLK"] arrival_max_rise]
}
foreach sram {u_rec_lo u_rec_hi} {
  set low [expr {$sram eq "u_rec_lo" ? 0 : 32}]
  set arrivals {}
  foreach register $read_registers {
    regexp {read_data\[([0-9]+)\]} [get_full_name $register] -> bit
    if {$bit >= $low && $bit < $low + 32} {
      lappend arrivals [fdc_clock_arrival $register]
    }
  }
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  puts [format "arrival\t%s\tA_CLK %.3f\tB_CLK %.3f\tread registers %.3f / %.3f / %.3f (%d)" $sram \
    [fdc_arrival u_record_fifo.$sram.u_macro/A_CLK] [fdc_arrival u_record_fifo.$sram.u_macro/B_CLK] \
    [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] \
    [llength $arrivals]]
}
