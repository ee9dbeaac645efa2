name,figure,value
goldenrod,bench_mixed_press_lines_per_s,54763
goldenrod,bench_press_lines_per_s,51607
goldenrod,cell_area_um2,1.91152e+06
goldenrod,core_area_um2,6.40297e+06
goldenrod,die_area_um2,1.05145e+07
goldenrod,excepted_endpoints,9749
goldenrod,exceptions,19
goldenrod,hold_slack_ns,0.009681
goldenrod,max_delays_ns,48.47
goldenrod,period_ns,8.47
goldenrod,power_mw,179.674
goldenrod,setup_slack_ns,0.029927
goldenrod,synth_cells,194863
goldenrod,timed_endpoints,116383
goldenrod,wire_length_um,7.33153e+06
