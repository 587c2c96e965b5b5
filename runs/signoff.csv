name,figure,value
fdc_slice,bench_line_cycles,544
fdc_slice,cell_area_um2,438882
fdc_slice,core_area_um2,1.70701e+06
fdc_slice,die_area_um2,1.7266e+06
fdc_slice,excepted_endpoints,0
fdc_slice,exceptions,2
fdc_slice,hold_slack_ns,0.083834
fdc_slice,period_ns,7.843
fdc_slice,power_mw,17.7395
fdc_slice,setup_slack_ns,0.88241
fdc_slice,synth_cells,22726
fdc_slice,timed_endpoints,15882
fdc_slice,wire_length_um,1.29149e+06
fdc_slice_g2,bench_line_cycles,544
fdc_slice_g2,cell_area_um2,438882
fdc_slice_g2,core_area_um2,1.70701e+06
fdc_slice_g2,die_area_um2,1.7266e+06
fdc_slice_g2,excepted_endpoints,0
fdc_slice_g2,exceptions,2
fdc_slice_g2,hold_slack_ns,0.083834
fdc_slice_g2,period_ns,7.143
fdc_slice_g2,power_mw,19.477
fdc_slice_g2,setup_slack_ns,0.510473
fdc_slice_g2,synth_cells,22726
fdc_slice_g2,timed_endpoints,15882
fdc_slice_g2,wire_length_um,1.29149e+06
fdc_top,bench_cycles,35283
fdc_top,bench_lines_lost,0
fdc_top,cell_area_um2,398016
fdc_top,core_area_um2,9.44548e+06
fdc_top,die_area_um2,9.48858e+06
fdc_top,excepted_endpoints,4504
fdc_top,exceptions,6
fdc_top,hold_slack_ns,0.089665
fdc_top,max_delays_ns,7.8
fdc_top,period_ns,7.843
fdc_top,power_mw,78.3492
fdc_top,setup_slack_ns,0.910489
fdc_top,synth_cells,14134
fdc_top,timed_endpoints,19464
fdc_top,wire_length_um,2.59221e+06
fdc_top_g2,bench_cycles,35283
fdc_top_g2,bench_lines_lost,0
fdc_top_g2,cell_area_um2,398016
fdc_top_g2,core_area_um2,9.44548e+06
fdc_top_g2,die_area_um2,9.48858e+06
fdc_top_g2,excepted_endpoints,4504
fdc_top_g2,exceptions,6
fdc_top_g2,hold_slack_ns,0.089665
fdc_top_g2,max_delays_ns,7.1
fdc_top_g2,period_ns,7.143
fdc_top_g2,power_mw,85.8118
fdc_top_g2,setup_slack_ns,0.232488
fdc_top_g2,synth_cells,14134
fdc_top_g2,timed_endpoints,19464
fdc_top_g2,wire_length_um,2.59221e+06
