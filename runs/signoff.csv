name,figure,value
gpm_array,bench_cu64_cycles,8217
gpm_array,bench_cu64_interval_cycles,11270
gpm_array,bench_virus_end_ns,12358.9
gpm_array,bench_virus_start_ns,737.715
gpm_array,cell_area_um2,13822.7
gpm_array,core_area_um2,61817.4
gpm_array,die_area_um2,63998.1
gpm_array,excepted_endpoints,8
gpm_array,exceptions,10
gpm_array,hold_slack_ns,0.006933
gpm_array,max_delays_ns,0.709
gpm_array,period_ns,0.709
gpm_array,power_mw,133.602
gpm_array,setup_slack_ns,0.023113
gpm_array,synth_cells,81539
gpm_array,timed_endpoints,104311
gpm_array,wire_length_um,747911
