name,figure,value
acq_tile,bench_cell_latency_cycles,72
acq_tile,bench_cells_per_block,256
acq_tile,bench_replays_per_block,8
acq_tile,cell_area_um2,429554
acq_tile,core_area_um2,929989
acq_tile,die_area_um2,953076
acq_tile,excepted_endpoints,197
acq_tile,exceptions,5
acq_tile,hold_slack_ns,0.055323
acq_tile,period_ns,6.25
acq_tile,power_mw,27.3855
acq_tile,setup_slack_ns,0.573769
acq_tile,synth_cells,19164
acq_tile,timed_endpoints,15191
acq_tile,wire_length_um,947759
acq_top,bench_cells_per_block,1024
acq_top,bench_cells_per_block_nnc1,1024
acq_top,bench_latency_cycles,79
acq_top,bench_replays_per_block,8
acq_top,cell_area_um2,345436
acq_top,core_area_um2,5.90396e+06
acq_top,die_area_um2,5.99023e+06
acq_top,excepted_endpoints,6036
acq_top,exceptions,11
acq_top,hold_slack_ns,0.059513
acq_top,max_delays_ns,46.25
acq_top,period_ns,6.25
acq_top,power_mw,140.878
acq_top,setup_slack_ns,0.798151
acq_top,synth_cells,13785
acq_top,timed_endpoints,18171
acq_top,wire_length_um,1.39105e+06
acq_top-bus_error,bench_cells_per_block,1024
acq_top-bus_error,bench_cells_per_block_nnc1,1024
acq_top-bus_error,bench_latency_cycles,79
acq_top-bus_error,bench_replays_per_block,8
acq_top-bus_error,cell_area_um2,339247
acq_top-bus_error,core_area_um2,5.90396e+06
acq_top-bus_error,die_area_um2,5.99023e+06
acq_top-bus_error,excepted_endpoints,5968
acq_top-bus_error,exceptions,11
acq_top-bus_error,hold_slack_ns,0.06349
acq_top-bus_error,max_delays_ns,47.14
acq_top-bus_error,period_ns,7.14
acq_top-bus_error,power_mw,123.852
acq_top-bus_error,setup_slack_ns,0.736775
acq_top-bus_error,synth_cells,13692
acq_top-bus_error,timed_endpoints,17933
acq_top-bus_error,wire_length_um,1.38095e+06
