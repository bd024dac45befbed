name,figure,value
mcr_port,bench_cycles,16720
mcr_port,bench_rx_rate_pct,100
mcr_port,bench_tx_rate_pct,100
mcr_port,bench_workload_from_ns,1775
mcr_port,bench_workload_to_ns,14980
mcr_port,cell_area_um2,3158.12
mcr_port,core_area_um2,5083.87
mcr_port,die_area_um2,5399.62
mcr_port,excepted_endpoints,0
mcr_port,exceptions,5
mcr_port,hold_slack_ns,0.009405
mcr_port,period_ns,0.94118
mcr_port,power_mw,11.0381
mcr_port,setup_slack_ns,0.031237
mcr_port,synth_cells,19621
mcr_port,timed_endpoints,17290
mcr_port,wire_length_um,95652.3
mcr_top,bench_cycles,16720
mcr_top,bench_rx_rate_pct,100
mcr_top,bench_tx_rate_pct,100
mcr_top,bench_workload_from_ns,1775
mcr_top,bench_workload_to_ns,14980
mcr_top,cell_area_um2,6205.82
mcr_top,core_area_um2,91318.6
mcr_top,die_area_um2,94624.4
mcr_top,excepted_endpoints,0
mcr_top,exceptions,5
mcr_top,hold_slack_ns,0.004721
mcr_top,period_ns,0.94118
mcr_top,power_mw,225.394
mcr_top,setup_slack_ns,0.004714
mcr_top,synth_cells,33110
mcr_top,timed_endpoints,32269
mcr_top,wire_length_um,872523
