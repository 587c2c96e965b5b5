# The layout is built against speed grade 2, and the standard grade signs off
# on the same layout.
source [file join [file dirname [info script]] .. .. constraints grade2 fdc_slice_func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, and with no delay on it repair buffers it for
# fanout alone, in a chain of small cells up to 27 deep. With the budget of
# the other ports it gets a shallow tree. Sign-off holds it by case analysis.
if {[info exists ::env(FDC_SCAN_FREE)] && $::env(FDC_SCAN_FREE)} {
  set scan_enable_clock [at_mean_arrival clk]
  set_input_delay {*}$scan_enable_clock -max $partition_budget [get_ports scan_en]
  set_input_delay {*}$scan_enable_clock -min 0.0 [get_ports scan_en]
}
