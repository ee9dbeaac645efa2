name,figure,value
goldenrod,bench_mixed_press_lines_per_s,54763
goldenrod,bench_press_lines_per_s,51607
goldenrod,cell_area_um2,1.7547e+06
goldenrod,core_area_um2,6.40297e+06
goldenrod,die_area_um2,1.05145e+07
goldenrod,excepted_endpoints,9423
goldenrod,exceptions,19
goldenrod,hold_slack_ns,0.038214
goldenrod,max_delays_ns,48.47
goldenrod,period_ns,8.47
goldenrod,power_mw,172.449
goldenrod,setup_slack_ns,-0.23921
goldenrod,synth_cells,181888
goldenrod,timed_endpoints,107313
goldenrod,wire_length_um,6.65237e+06
