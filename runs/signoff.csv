name,figure,value
eid_tile,bench_seed_interval_cycles,70
eid_tile,bench_tile_latency_cycles,46
eid_tile,cell_area_um2,5588.31
eid_tile,core_area_um2,8825.64
eid_tile,die_area_um2,9175.68
eid_tile,excepted_endpoints,0
eid_tile,exceptions,2
eid_tile,hold_slack_ns,0.007067
eid_tile,period_ns,0.891
eid_tile,power_mw,7.50253
eid_tile,setup_slack_ns,0.022808
eid_tile,synth_cells,37849
eid_tile,timed_endpoints,19872
eid_tile,wire_length_um,180710
eid_top,bench_bus_latency_cycles,10
eid_top,bench_busy_tile_interval_cycles,70
eid_top,bench_paced_stream_lag_cycles,0
eid_top,bench_random_phi_seeds_per_event,51.3
eid_top,bench_seeds_per_event,56.47
eid_top,bench_steady_end_ns,97700
eid_top,bench_steady_start_ns,76301
eid_top,cell_area_um2,6957.02
eid_top,core_area_um2,146901
eid_top,die_area_um2,148732
eid_top,excepted_endpoints,6404
eid_top,exceptions,8
eid_top,hold_slack_ns,0.005679
eid_top,max_delays_ns,0.891
eid_top,period_ns,0.891
eid_top,power_mw,155.394
eid_top,setup_slack_ns,0.003947
eid_top,synth_cells,42163
eid_top,timed_endpoints,50578
eid_top,wire_length_um,653956
