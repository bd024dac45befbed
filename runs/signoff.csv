name,figure,value
mcr_port,bench_cycles,16402
mcr_port,bench_rx_rate_pct,100
mcr_port,bench_tx_rate_pct,100
mcr_port,bench_workload_from_ns,1556
mcr_port,bench_workload_to_ns,14761
mcr_port,cell_area_um2,3146.79
mcr_port,core_area_um2,5104.81
mcr_port,die_area_um2,5424.87
mcr_port,excepted_endpoints,0
mcr_port,exceptions,5
mcr_port,hold_slack_ns,0.008876
mcr_port,period_ns,0.94118
mcr_port,power_mw,11.0663
mcr_port,setup_slack_ns,0.034619
mcr_port,synth_cells,19686
mcr_port,timed_endpoints,17290
mcr_port,wire_length_um,90063.4
