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
fdc_top,bench_cycles,35262
fdc_top,bench_lines_lost,0
fdc_top,cell_area_um2,398092
fdc_top,core_area_um2,9.48436e+06
fdc_top,die_area_um2,9.48858e+06
fdc_top,excepted_endpoints,4532
fdc_top,exceptions,6
fdc_top,hold_slack_ns,0.091576
fdc_top,max_delays_ns,7.8
fdc_top,period_ns,7.843
fdc_top,power_mw,130.418
fdc_top,setup_slack_ns,0.146469
fdc_top,synth_cells,17463
fdc_top,timed_endpoints,19044
fdc_top,wire_length_um,2.3502e+06
fdc_top_eco,bench_cycles,35283
fdc_top_eco,bench_lines_lost,0
fdc_top_eco,cell_area_um2,416091
fdc_top_eco,core_area_um2,9.44548e+06
fdc_top_eco,die_area_um2,9.48858e+06
fdc_top_eco,excepted_endpoints,4708
fdc_top_eco,exceptions,6
fdc_top_eco,hold_slack_ns,0.104986
fdc_top_eco,max_delays_ns,7.8
fdc_top_eco,period_ns,7.843
fdc_top_eco,power_mw,131.399
fdc_top_eco,setup_slack_ns,0.168638
fdc_top_eco,synth_cells,18244
fdc_top_eco,timed_endpoints,19416
fdc_top_eco,wire_length_um,2.48282e+06
