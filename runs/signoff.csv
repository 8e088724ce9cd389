name,figure,value
aucilla_tst,bench_cycles,3125
aucilla_tst,bench_latency_cycles,387
aucilla_tst,bench_occupancy_pct,100
aucilla_tst,bench_reprovision_cycles,1053
aucilla_tst,bench_throughput_gbps,281.6
aucilla_tst,cell_area_um2,8597.53
aucilla_tst,core_area_um2,31373.9
aucilla_tst,die_area_um2,32154.6
aucilla_tst,excepted_endpoints,806
aucilla_tst,exceptions,43
aucilla_tst,hold_slack_ns,0.002902
aucilla_tst,max_delays_ns,10.909
aucilla_tst,period_ns,0.909
aucilla_tst,power_mw,158.687
aucilla_tst,setup_slack_ns,0.016139
aucilla_tst,standard_cell_power_mw,12.8881
aucilla_tst,synth_cells,63315
aucilla_tst,timed_endpoints,47602
aucilla_tst,wire_length_um,535641
aucilla_tst-eco,bench_cycles,3125
aucilla_tst-eco,bench_latency_cycles,387
aucilla_tst-eco,bench_occupancy_pct,100
aucilla_tst-eco,bench_reprovision_cycles,1053
aucilla_tst-eco,bench_throughput_gbps,281.6
aucilla_tst-eco,cell_area_um2,9270.62
aucilla_tst-eco,core_area_um2,32459.6
aucilla_tst-eco,die_area_um2,33264
aucilla_tst-eco,excepted_endpoints,806
aucilla_tst-eco,exceptions,43
aucilla_tst-eco,hold_slack_ns,0.009294
aucilla_tst-eco,max_delays_ns,10.909
aucilla_tst-eco,period_ns,0.909
aucilla_tst-eco,power_mw,164.539
aucilla_tst-eco,setup_slack_ns,0.018131
aucilla_tst-eco,synth_cells,65186
aucilla_tst-eco,timed_endpoints,47300
aucilla_tst-eco,wire_length_um,487179
