name,figure,value
pme,bench_bytes_per_kcycle,1997
pme,bench_floor_bytes_per_kcycle,250
pme,bench_hit_latency_cycles,13
pme,bench_passthrough_latency_cycles,2
pme,bench_traffic_end_ns,250473
pme,bench_traffic_start_ns,233448
pme,cell_area_um2,12078.5
pme,core_area_um2,45307.5
pme,die_area_um2,46257.7
pme,excepted_endpoints,6802
pme,exceptions,13
pme,hold_slack_ns,0.005032
pme,max_delays_ns,1
pme,multicycles,3
pme,period_ns,1
pme,power_mw,120.323
pme,setup_slack_ns,-0.181156
pme,synth_cells,66511
pme,timed_endpoints,69255
pme,wire_length_um,1.23146e+06
