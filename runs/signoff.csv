name,figure,value
jtok,bench_bytes_per_cycle,32
jtok,bench_power_from_ns,413
jtok,bench_power_to_ns,33213
jtok,cell_area_um2,7560.93
jtok,core_area_um2,89038.2
jtok,die_area_um2,90337.2
jtok,excepted_endpoints,5660
jtok,exceptions,16
jtok,hold_slack_ns,-0.012608
jtok,max_delays_ns,1
jtok,multicycles,3
jtok,period_ns,1
jtok,power_mw,123.969
jtok,setup_slack_ns,-0.077919
jtok,synth_cells,41674
jtok,timed_endpoints,37344
jtok,wire_length_um,913645
jtok_eco3,bench_bytes_per_cycle,32
jtok_eco3,bench_power_from_ns,413
jtok_eco3,bench_power_to_ns,33213
jtok_eco3,cell_area_um2,7497.39
jtok_eco3,core_area_um2,89038.2
jtok_eco3,die_area_um2,90337.2
jtok_eco3,excepted_endpoints,5660
jtok_eco3,exceptions,16
jtok_eco3,hold_slack_ns,0.00552
jtok_eco3,max_delays_ns,1
jtok_eco3,multicycles,3
jtok_eco3,period_ns,1
jtok_eco3,power_mw,123.149
jtok_eco3,setup_slack_ns,0.012116
jtok_eco3,synth_cells,41674
jtok_eco3,timed_endpoints,37344
jtok_eco3,wire_length_um,892373
jtok_hold,bench_bytes_per_cycle,32
jtok_hold,bench_power_from_ns,413
jtok_hold,bench_power_to_ns,33213
jtok_hold,cell_area_um2,7729.47
jtok_hold,core_area_um2,89038.2
jtok_hold,die_area_um2,90337.2
jtok_hold,excepted_endpoints,5660
jtok_hold,exceptions,16
jtok_hold,hold_slack_ns,0.006505
jtok_hold,max_delays_ns,1
jtok_hold,multicycles,3
jtok_hold,period_ns,1
jtok_hold,power_mw,124.738
jtok_hold,setup_slack_ns,0.009716
jtok_hold,synth_cells,41612
jtok_hold,timed_endpoints,37344
jtok_hold,wire_length_um,961697
jtok_tile,bench_bytes_per_cycle,32
jtok_tile,bench_power_from_ns,413
jtok_tile,bench_power_to_ns,33213
jtok_tile,cell_area_um2,3604.18
jtok_tile,core_area_um2,4694.56
jtok_tile,die_area_um2,5014.28
jtok_tile,excepted_endpoints,292
jtok_tile,exceptions,10
jtok_tile,hold_slack_ns,0.011888
jtok_tile,max_delays_ns,1
jtok_tile,period_ns,1
jtok_tile,power_mw,4.91553
jtok_tile,setup_slack_ns,0.017366
jtok_tile,synth_cells,18111
jtok_tile,timed_endpoints,17536
jtok_tile,wire_length_um,126930
jtok_vt,bench_bytes_per_cycle,32
jtok_vt,bench_power_from_ns,413
jtok_vt,bench_power_to_ns,33213
jtok_vt,cell_area_um2,7727.65
jtok_vt,core_area_um2,89038.2
jtok_vt,die_area_um2,90337.2
jtok_vt,excepted_endpoints,5660
jtok_vt,exceptions,16
jtok_vt,hold_slack_ns,-0.002861
jtok_vt,max_delays_ns,1
jtok_vt,multicycles,3
jtok_vt,period_ns,1
jtok_vt,power_mw,124.717
jtok_vt,setup_slack_ns,0.010491
jtok_vt,synth_cells,41612
jtok_vt,timed_endpoints,37344
jtok_vt,wire_length_um,960446
