name,figure,value
eid_tile,bench_seed_interval_cycles,70
eid_tile,bench_tile_latency_cycles,46
eid_tile,cell_area_um2,5590.57
eid_tile,core_area_um2,8792.02
eid_tile,die_area_um2,9141.12
eid_tile,excepted_endpoints,0
eid_tile,exceptions,2
eid_tile,hold_slack_ns,0.002287
eid_tile,period_ns,0.891
eid_tile,power_mw,7.49469
eid_tile,setup_slack_ns,0.026101
eid_tile,synth_cells,37705
eid_tile,timed_endpoints,19872
eid_tile,wire_length_um,181723
