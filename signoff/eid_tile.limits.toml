# eid_tile: the specification's limits for one tile
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_max_tile_latency_cycles"
max = 51

[[goal]]
figure = "bench_seed_interval_cycles"
max = 70

# Tile outline: the specification's 58% utilization of the core, from
# 5,156.6 um2 of placed cell area and the tile's core margins (die 1.040 x core)
[[goal]]
figure = "die_area_um2"
max = 9250
