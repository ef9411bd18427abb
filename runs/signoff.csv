name,figure,value
rgr_port,bench_rate_after_rephase,58.48
rgr_port,bench_rate_after_stall,59.44
rgr_port,bench_rsp_bytes_per_port_cycle,57.4667
rgr_port,bench_workload_window_end_ns,2591.4
rgr_port,bench_workload_window_start_ns,782.8
rgr_port,cell_area_um2,7356.46
rgr_port,core_area_um2,12919
rgr_port,die_area_um2,13436.9
rgr_port,excepted_endpoints,2
rgr_port,exceptions,8
rgr_port,hold_slack_ns,0.001054
rgr_port,period_ns,3.76472
rgr_port,power_mw,2.44017
rgr_port,setup_slack_ns,0.059725
rgr_port,synth_cells,38498
rgr_port,timed_endpoints,24295
rgr_port,wire_length_um,360649
