name,figure,value
acq_tile,bench_cell_latency_cycles,72
acq_tile,bench_cells_per_block,256
acq_tile,bench_replays_per_block,8
acq_tile,cell_area_um2,416664
acq_tile,core_area_um2,971179
acq_tile,die_area_um2,994735
acq_tile,excepted_endpoints,197
acq_tile,exceptions,5
acq_tile,hold_slack_ns,0.02838
acq_tile,period_ns,7.14
acq_tile,power_mw,23.4307
acq_tile,setup_slack_ns,1.04519
acq_tile,synth_cells,19080
acq_tile,timed_endpoints,15137
acq_tile,wire_length_um,985110
acq_top,bench_cells_per_block,1024
acq_top,bench_cells_per_block_nnc1,1024
acq_top,bench_latency_cycles,79
acq_top,bench_replays_per_block,8
acq_top,cell_area_um2,394857
acq_top,core_area_um2,6.21982e+06
acq_top,die_area_um2,6.30835e+06
acq_top,excepted_endpoints,5963
acq_top,exceptions,11
acq_top,hold_slack_ns,0.104788
acq_top,max_delays_ns,47.14
acq_top,period_ns,7.14
acq_top,power_mw,120.927
acq_top,setup_slack_ns,1.26187
acq_top,synth_cells,13679
acq_top,timed_endpoints,17862
acq_top,wire_length_um,1.39807e+06
