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
