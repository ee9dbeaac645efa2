name,figure,value
goldenrod,bench_mixed_press_lines_per_s,54763
goldenrod,bench_press_lines_per_s,51607
goldenrod,cell_area_um2,1.81279e+06
goldenrod,core_area_um2,6.40297e+06
goldenrod,die_area_um2,1.05145e+07
goldenrod,excepted_endpoints,9623
goldenrod,exceptions,19
goldenrod,hold_slack_ns,0.014769
goldenrod,max_delays_ns,48.47
goldenrod,period_ns,8.47
goldenrod,power_mw,175.482
goldenrod,setup_slack_ns,0.014164
goldenrod,synth_cells,188716
goldenrod,timed_endpoints,111289
goldenrod,wire_length_um,6.96906e+06
