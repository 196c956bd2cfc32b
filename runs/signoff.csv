name,figure,value
xfb,bench_copy_wait_cycles,2
xfb,bench_crossing_lines_per_cycle,1
xfb,bench_four_buffer_lines_per_cycle,1
xfb,bench_latency_cycles,13
xfb,bench_latency_worst_case_cycles,16
xfb,bench_lines_per_cycle,1
xfb,bench_strip_lines_per_cycle,1
xfb,cell_area_um2,31826
xfb,core_area_um2,62167.2
xfb,die_area_um2,63493.4
xfb,excepted_endpoints,322
xfb,exceptions,8
xfb,hold_slack_ns,-0.056171
xfb,max_delays_ns,10.9375
xfb,period_ns,0.9375
xfb,power_mw,282.99
xfb,setup_slack_ns,-0.157783
xfb,synth_cells,165906
xfb,timed_endpoints,160018
xfb,wire_length_um,2.13784e+06
