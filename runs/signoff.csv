name,figure,value
dqrx_channel,bench_atoms_per_32_wclk,33.001
dqrx_channel,bench_idle_end_ns,5374.1
dqrx_channel,bench_idle_start_ns,4707.5
dqrx_channel,bench_workload_end_ns,4149.9
dqrx_channel,bench_workload_start_ns,1483
dqrx_channel,cell_area_um2,8863.24
dqrx_channel,core_area_um2,15685.7
dqrx_channel,die_area_um2,16264.3
dqrx_channel,excepted_endpoints,1734
dqrx_channel,exceptions,23
dqrx_channel,hold_slack_ns,0.006407
dqrx_channel,max_delays_ns,0.8
dqrx_channel,period_ns,0.91665
dqrx_channel,power_mw,24.3834
dqrx_channel,setup_slack_ns,0.030702
dqrx_channel,synth_cells,59830
dqrx_channel,timed_endpoints,52873
dqrx_channel,wire_length_um,315010
dqrx_top,bench_atoms_per_32_wclk,32.99
dqrx_top,bench_idle_end_ns,5280
dqrx_top,bench_idle_start_ns,4613.4
dqrx_top,bench_workload_end_ns,4054
dqrx_top,bench_workload_start_ns,1387.2
dqrx_top,cell_area_um2,5788.64
dqrx_top,core_area_um2,164705
dqrx_top,die_area_um2,166887
dqrx_top,excepted_endpoints,6891
dqrx_top,exceptions,10
dqrx_top,hold_slack_ns,-0.007593
dqrx_top,max_delays_ns,0.8
dqrx_top,period_ns,0.9166
dqrx_top,power_mw,165.706
dqrx_top,setup_slack_ns,0.003269
dqrx_top,synth_cells,25996
dqrx_top,timed_endpoints,61681
dqrx_top,wire_length_um,719459
