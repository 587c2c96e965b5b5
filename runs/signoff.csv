name,figure,value
fdc_slice,bench_line_cycles,544
fdc_slice,cell_area_um2,451425
fdc_slice,core_area_um2,1.70701e+06
fdc_slice,die_area_um2,1.7266e+06
fdc_slice,excepted_endpoints,0
fdc_slice,exceptions,2
fdc_slice,hold_slack_ns,0.046951
fdc_slice,period_ns,7.843
fdc_slice,power_mw,26.1282
fdc_slice,setup_slack_ns,0.307323
fdc_slice,synth_cells,24393
fdc_slice,timed_endpoints,15828
fdc_slice,wire_length_um,1.32758e+06
fdc_top,bench_cycles,35262
fdc_top,bench_lines_lost,0
fdc_top,cell_area_um2,401331
fdc_top,core_area_um2,9.48436e+06
fdc_top,die_area_um2,9.48858e+06
fdc_top,excepted_endpoints,4540
fdc_top,exceptions,6
fdc_top,hold_slack_ns,0.10567
fdc_top,max_delays_ns,7.8
fdc_top,period_ns,7.843
fdc_top,power_mw,130.695
fdc_top,setup_slack_ns,0.103215
fdc_top,synth_cells,17378
fdc_top,timed_endpoints,19048
fdc_top,wire_length_um,2.26582e+06
