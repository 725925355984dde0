name,figure,value
organza_psl,bench_latency_ns,28.16
organza_psl,bench_throughput_gsps,6.6355
organza_psl,cell_area_um2,9332.6
organza_psl,core_area_um2,42552.1
organza_psl,die_area_um2,43472.7
organza_psl,excepted_endpoints,6190
organza_psl,exceptions,19
organza_psl,hold_slack_ns,0.007331
organza_psl,max_delays_ns,0.904
organza_psl,period_ns,0.904224
organza_psl,power_mw,146.167
organza_psl,setup_slack_ns,0.04182
organza_psl,synth_cells,55155
organza_psl,timed_endpoints,74004
organza_psl,wire_length_um,551965
organza_psl_eco1,bench_latency_ns,28.16
organza_psl_eco1,bench_throughput_gsps,6.6355
organza_psl_eco1,cell_area_um2,9339.03
organza_psl_eco1,core_area_um2,42552.1
organza_psl_eco1,die_area_um2,43472.7
organza_psl_eco1,excepted_endpoints,6214
organza_psl_eco1,exceptions,19
organza_psl_eco1,hold_slack_ns,0.007331
organza_psl_eco1,max_delays_ns,0.904
organza_psl_eco1,period_ns,0.904224
organza_psl_eco1,power_mw,146.082
organza_psl_eco1,setup_slack_ns,0.041821
organza_psl_eco1,synth_cells,55337
organza_psl_eco1,timed_endpoints,74040
organza_psl_eco1,wire_length_um,552924
organza_psl_eco2,bench_latency_ns,28.16
organza_psl_eco2,bench_throughput_gsps,6.6355
organza_psl_eco2,cell_area_um2,9420.21
organza_psl_eco2,core_area_um2,42552.1
organza_psl_eco2,die_area_um2,43472.7
organza_psl_eco2,excepted_endpoints,6187
organza_psl_eco2,exceptions,20
organza_psl_eco2,hold_slack_ns,0.007331
organza_psl_eco2,max_delays_ns,0.904
organza_psl_eco2,period_ns,0.904224
organza_psl_eco2,power_mw,146.085
organza_psl_eco2,setup_slack_ns,0.04182
organza_psl_eco2,synth_cells,54870
organza_psl_eco2,timed_endpoints,74047
organza_psl_eco2,wire_length_um,553361
organza_psl_lp,bench_latency_ns,28.16
organza_psl_lp,bench_throughput_gsps,6.6355
organza_psl_lp,cell_area_um2,9295
organza_psl_lp,core_area_um2,42552.1
organza_psl_lp,die_area_um2,43472.7
organza_psl_lp,excepted_endpoints,6215
organza_psl_lp,exceptions,20
organza_psl_lp,hold_slack_ns,0.007177
organza_psl_lp,max_delays_ns,0.904
organza_psl_lp,period_ns,0.904224
organza_psl_lp,power_mw,101.128
organza_psl_lp,setup_slack_ns,0.067732
organza_psl_lp,synth_cells,54904
organza_psl_lp,timed_endpoints,74130
organza_psl_lp,wire_length_um,548387
organza_psl_lp_rev6,bench_latency_ns,28.16
organza_psl_lp_rev6,bench_throughput_gsps,6.6355
organza_psl_lp_rev6,cell_area_um2,9388.4
organza_psl_lp_rev6,core_area_um2,42552.1
organza_psl_lp_rev6,die_area_um2,43472.7
organza_psl_lp_rev6,excepted_endpoints,6406
organza_psl_lp_rev6,exceptions,24
organza_psl_lp_rev6,hold_slack_ns,0.007394
organza_psl_lp_rev6,max_delays_ns,0.904
organza_psl_lp_rev6,period_ns,0.904224
organza_psl_lp_rev6,power_mw,100.912
organza_psl_lp_rev6,setup_slack_ns,0.048813
organza_psl_lp_rev6,synth_cells,55640
organza_psl_lp_rev6,timed_endpoints,74317
organza_psl_lp_rev6,wire_length_um,556469
organza_psl_rev5,bench_latency_ns,28.16
organza_psl_rev5,bench_throughput_gsps,6.6355
organza_psl_rev5,cell_area_um2,9424.91
organza_psl_rev5,core_area_um2,42552.1
organza_psl_rev5,die_area_um2,43472.7
organza_psl_rev5,excepted_endpoints,6382
organza_psl_rev5,exceptions,24
organza_psl_rev5,hold_slack_ns,0.007734
organza_psl_rev5,max_delays_ns,0.904
organza_psl_rev5,period_ns,0.904224
organza_psl_rev5,power_mw,146.495
organza_psl_rev5,setup_slack_ns,0.062734
organza_psl_rev5,synth_cells,55316
organza_psl_rev5,timed_endpoints,74233
organza_psl_rev5,wire_length_um,580254
organza_psl_spare,bench_latency_ns,28.16
organza_psl_spare,bench_throughput_gsps,6.6355
organza_psl_spare,cell_area_um2,9420.21
organza_psl_spare,core_area_um2,42552.1
organza_psl_spare,die_area_um2,43472.7
organza_psl_spare,excepted_endpoints,6214
organza_psl_spare,exceptions,19
organza_psl_spare,hold_slack_ns,0.007331
organza_psl_spare,max_delays_ns,0.904
organza_psl_spare,period_ns,0.904224
organza_psl_spare,power_mw,146.083
organza_psl_spare,setup_slack_ns,0.04182
organza_psl_spare,synth_cells,55337
organza_psl_spare,timed_endpoints,74040
organza_psl_spare,wire_length_um,553315
organza_psl_x8,bench_latency_ns,28.16
organza_psl_x8,bench_throughput_gsps,8.8474
organza_psl_x8,cell_area_um2,10720.8
organza_psl_x8,core_area_um2,53301.7
organza_psl_x8,die_area_um2,54331.4
organza_psl_x8,excepted_endpoints,6138
organza_psl_x8,exceptions,19
organza_psl_x8,hold_slack_ns,0.007034
organza_psl_x8,max_delays_ns,0.904
organza_psl_x8,period_ns,0.904224
organza_psl_x8,power_mw,172.828
organza_psl_x8,setup_slack_ns,0.035792
organza_psl_x8,synth_cells,62372
organza_psl_x8,timed_endpoints,84342
organza_psl_x8,wire_length_um,693362
organza_psl_x8_eco1,bench_latency_ns,28.16
organza_psl_x8_eco1,bench_throughput_gsps,8.8474
organza_psl_x8_eco1,cell_area_um2,10727.2
organza_psl_x8_eco1,core_area_um2,53301.7
organza_psl_x8_eco1,die_area_um2,54331.4
organza_psl_x8_eco1,excepted_endpoints,6162
organza_psl_x8_eco1,exceptions,19
organza_psl_x8_eco1,hold_slack_ns,0.007034
organza_psl_x8_eco1,max_delays_ns,0.904
organza_psl_x8_eco1,period_ns,0.904224
organza_psl_x8_eco1,power_mw,172.716
organza_psl_x8_eco1,setup_slack_ns,0.0356
organza_psl_x8_eco1,synth_cells,63141
organza_psl_x8_eco1,timed_endpoints,84378
organza_psl_x8_eco1,wire_length_um,693974
organza_psl_x8_eco2,bench_latency_ns,28.16
organza_psl_x8_eco2,bench_throughput_gsps,8.8474
organza_psl_x8_eco2,cell_area_um2,10821.1
organza_psl_x8_eco2,core_area_um2,53301.7
organza_psl_x8_eco2,die_area_um2,54331.4
organza_psl_x8_eco2,excepted_endpoints,6135
organza_psl_x8_eco2,exceptions,20
organza_psl_x8_eco2,hold_slack_ns,0.007034
organza_psl_x8_eco2,max_delays_ns,0.904
organza_psl_x8_eco2,period_ns,0.904224
organza_psl_x8_eco2,power_mw,172.718
organza_psl_x8_eco2,setup_slack_ns,0.035787
organza_psl_x8_eco2,synth_cells,62070
organza_psl_x8_eco2,timed_endpoints,84385
organza_psl_x8_eco2,wire_length_um,694535
organza_psl_x8_rev5,bench_latency_ns,28.16
organza_psl_x8_rev5,bench_throughput_gsps,8.8474
organza_psl_x8_rev5,cell_area_um2,10526.4
organza_psl_x8_rev5,core_area_um2,53301.7
organza_psl_x8_rev5,die_area_um2,54331.4
organza_psl_x8_rev5,excepted_endpoints,6354
organza_psl_x8_rev5,exceptions,24
organza_psl_x8_rev5,hold_slack_ns,0.006739
organza_psl_x8_rev5,max_delays_ns,0.904
organza_psl_x8_rev5,period_ns,0.904224
organza_psl_x8_rev5,power_mw,171.847
organza_psl_x8_rev5,setup_slack_ns,0.086294
organza_psl_x8_rev5,synth_cells,62414
organza_psl_x8_rev5,timed_endpoints,84571
organza_psl_x8_rev5,wire_length_um,684480
organza_psl_x8_spare,bench_latency_ns,28.16
organza_psl_x8_spare,bench_throughput_gsps,8.8474
organza_psl_x8_spare,cell_area_um2,10821.1
organza_psl_x8_spare,core_area_um2,53301.7
organza_psl_x8_spare,die_area_um2,54331.4
organza_psl_x8_spare,excepted_endpoints,6162
organza_psl_x8_spare,exceptions,19
organza_psl_x8_spare,hold_slack_ns,0.007034
organza_psl_x8_spare,max_delays_ns,0.904
organza_psl_x8_spare,period_ns,0.904224
organza_psl_x8_spare,power_mw,172.717
organza_psl_x8_spare,setup_slack_ns,0.035787
organza_psl_x8_spare,synth_cells,63141
organza_psl_x8_spare,timed_endpoints,84378
organza_psl_x8_spare,wire_length_um,694433
