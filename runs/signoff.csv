name,figure,value
fdc_slice,bench_line_cycles,544
fdc_slice,cell_area_um2,444087
fdc_slice,core_area_um2,1.70701e+06
fdc_slice,die_area_um2,1.7266e+06
fdc_slice,excepted_endpoints,0
fdc_slice,exceptions,2
fdc_slice,hold_slack_ns,0.075489
fdc_slice,period_ns,7.843
fdc_slice,power_mw,17.6715
fdc_slice,setup_slack_ns,0.27173
fdc_slice,synth_cells,22726
fdc_slice,timed_endpoints,15882
fdc_slice,wire_length_um,1.26764e+06
fdc_top,bench_cycles,35283
fdc_top,bench_lines_lost,0
fdc_top,cell_area_um2,400297
fdc_top,core_area_um2,9.44548e+06
fdc_top,die_area_um2,9.48858e+06
fdc_top,excepted_endpoints,4688
fdc_top,exceptions,6
fdc_top,hold_slack_ns,0.098397
fdc_top,max_delays_ns,7.8
fdc_top,period_ns,7.843
fdc_top,power_mw,78.4064
fdc_top,setup_slack_ns,0.159109
fdc_top,synth_cells,14199
fdc_top,timed_endpoints,19648
fdc_top,wire_length_um,2.37957e+06
