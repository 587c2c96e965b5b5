name,figure,value
fdc_slice,bench_line_cycles,544
fdc_slice,cell_area_um2,450750
fdc_slice,core_area_um2,1.70701e+06
fdc_slice,die_area_um2,1.7266e+06
fdc_slice,excepted_endpoints,0
fdc_slice,exceptions,2
fdc_slice,hold_slack_ns,0.058929
fdc_slice,period_ns,7.843
fdc_slice,power_mw,26.1546
fdc_slice,setup_slack_ns,0.357388
fdc_slice,synth_cells,24393
fdc_slice,timed_endpoints,15828
fdc_slice,wire_length_um,1.33084e+06
fdc_top,bench_cycles,35283
fdc_top,bench_lines_lost,0
fdc_top,cell_area_um2,410847
fdc_top,core_area_um2,9.44548e+06
fdc_top,die_area_um2,9.48858e+06
fdc_top,excepted_endpoints,4708
fdc_top,exceptions,6
fdc_top,hold_slack_ns,0.093318
fdc_top,max_delays_ns,7.8
fdc_top,period_ns,7.843
fdc_top,power_mw,131.164
fdc_top,setup_slack_ns,0.113999
fdc_top,synth_cells,18244
fdc_top,timed_endpoints,19416
fdc_top,wire_length_um,2.46575e+06
