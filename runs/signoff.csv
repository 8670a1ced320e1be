name,figure,value
tmrx,bench_cycles,63952
tmrx,bench_loop_latency_cycles,12
tmrx,bench_samples_per_cycle,1
tmrx,cell_area_um2,339358
tmrx,core_area_um2,6.85832e+06
tmrx,die_area_um2,6.85915e+06
tmrx,excepted_endpoints,896
tmrx,exceptions,25
tmrx,hold_slack_ns,0.100062
tmrx,max_delays_ns,90.771
tmrx,period_ns,7.407
tmrx,power_mw,105.379
tmrx,setup_slack_ns,0.146271
tmrx,synth_cells,22175
tmrx,timed_endpoints,15513
tmrx,wire_length_um,1.54753e+06
tmrx_channel,bench_cycles,63952
tmrx_channel,bench_loop_latency_cycles,12
tmrx_channel,bench_samples_per_cycle,1
tmrx_channel,cell_area_um2,390762
tmrx_channel,core_area_um2,1.46545e+06
tmrx_channel,die_area_um2,1.46545e+06
tmrx_channel,excepted_endpoints,1476
tmrx_channel,exceptions,12
tmrx_channel,hold_slack_ns,0.038771
tmrx_channel,max_delays_ns,90.771
tmrx_channel,period_ns,7.407
tmrx_channel,power_mw,18.507
tmrx_channel,setup_slack_ns,0.486186
tmrx_channel,synth_cells,17448
tmrx_channel,timed_endpoints,25791
tmrx_channel,wire_length_um,1.26048e+06
