name,figure,value
cqi_slice-func,bench_interval_cycles,48
cqi_slice-func,bench_job_cycles,57764
cqi_slice-func,bench_load_end_ns,167264
cqi_slice-func,bench_load_start_ns,3431.1
cqi_slice-func,bench_mac_columns,1
cqi_slice-func,cell_area_um2,7700.56
cqi_slice-func,core_area_um2,17400.8
cqi_slice-func,die_area_um2,18017.7
cqi_slice-func,excepted_endpoints,0
cqi_slice-func,exceptions,2
cqi_slice-func,hold_slack_ns,0.006821
cqi_slice-func,interval_times_columns,48
cqi_slice-func,period_ns,0.943
cqi_slice-func,power_mw,20.6148
cqi_slice-func,setup_slack_ns,0.005715
cqi_slice-func,synth_cells,59876
cqi_slice-func,timed_endpoints,30168
cqi_slice-func,wire_length_um,259241
cqi_slice-shift,bench_interval_cycles,48
cqi_slice-shift,bench_job_cycles,57764
cqi_slice-shift,bench_load_end_ns,167264
cqi_slice-shift,bench_load_start_ns,3431.1
cqi_slice-shift,bench_mac_columns,1
cqi_slice-shift,cell_area_um2,7700.56
cqi_slice-shift,core_area_um2,17400.8
cqi_slice-shift,die_area_um2,18017.7
cqi_slice-shift,excepted_endpoints,0
cqi_slice-shift,exceptions,2
cqi_slice-shift,hold_slack_ns,0.006821
cqi_slice-shift,interval_times_columns,48
cqi_slice-shift,period_ns,0.943
cqi_slice-shift,power_mw,8.46749
cqi_slice-shift,setup_slack_ns,0.005715
cqi_slice-shift,synth_cells,59876
cqi_slice-shift,timed_endpoints,30168
cqi_slice-shift,wire_length_um,259241
cqi_top-func,bench_interval_cycles,48
cqi_top-func,bench_job_cycles,57764
cqi_top-func,bench_load_end_ns,167264
cqi_top-func,bench_load_start_ns,3431.1
cqi_top-func,bench_mac_columns,1
cqi_top-func,cell_area_um2,5835.27
cqi_top-func,core_area_um2,189494
cqi_top-func,die_area_um2,191807
cqi_top-func,excepted_endpoints,38753
cqi_top-func,exceptions,13
cqi_top-func,hold_slack_ns,0.00434
cqi_top-func,interval_times_columns,48
cqi_top-func,max_delays_ns,3.443
cqi_top-func,period_ns,0.943
cqi_top-func,power_mw,171.234
cqi_top-func,setup_slack_ns,0.005141
cqi_top-func,synth_cells,29941
cqi_top-func,timed_endpoints,25037
cqi_top-func,wire_length_um,549408
cqi_top-shift,bench_interval_cycles,48
cqi_top-shift,bench_job_cycles,57764
cqi_top-shift,bench_load_end_ns,167264
cqi_top-shift,bench_load_start_ns,3431.1
cqi_top-shift,bench_mac_columns,1
cqi_top-shift,cell_area_um2,5835.27
cqi_top-shift,core_area_um2,189494
cqi_top-shift,die_area_um2,191807
cqi_top-shift,excepted_endpoints,38753
cqi_top-shift,exceptions,13
cqi_top-shift,hold_slack_ns,0.00434
cqi_top-shift,interval_times_columns,48
cqi_top-shift,max_delays_ns,3.443
cqi_top-shift,period_ns,0.943
cqi_top-shift,power_mw,68.0902
cqi_top-shift,setup_slack_ns,0.005141
cqi_top-shift,synth_cells,29941
cqi_top-shift,timed_endpoints,25037
cqi_top-shift,wire_length_um,549408
