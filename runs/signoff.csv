name,figure,value
acq_tile,bench_cells_per_block,1024
acq_tile,bench_cells_per_block_nnc1,1024
acq_tile,bench_latency_cycles,79
acq_tile,bench_replays_per_block,8
acq_tile,cell_area_um2,414536
acq_tile,core_area_um2,971179
acq_tile,die_area_um2,994735
acq_tile,excepted_endpoints,197
acq_tile,exceptions,5
acq_tile,hold_slack_ns,0.073054
acq_tile,period_ns,7.14
acq_tile,power_mw,23.1394
acq_tile,setup_slack_ns,0.722164
acq_tile,synth_cells,19080
acq_tile,timed_endpoints,15137
acq_tile,wire_length_um,1.03519e+06
