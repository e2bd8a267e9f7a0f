# eid_tile: the tile partition, hardened once and placed eight times
include = "signoff/eid_tile.limits.toml"
design = "designs/eid_tile.json"

[files]
synth = "build/eid_tile/1_synth.v"
odb = "build/eid_tile/6_final.odb"
gds = "build/eid_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eid_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/eid_tile.sdc"]
vars = { MODE = "shift" }

# South edge: the strip flop and the tile flop take 40% of the period each,
# after the 27 ps of setup uncertainty
[[timing.port]]
name = ["seed_*", "win_*", "wgt_*", "cfg_*", "tile_ready"]
modes = ["func"]
input_ns = [0.0, 0.508]
output_ns = [0.0, 0.508]

# Channel crossings: 50% in the receiving tile and 10% in the sending one; a
# neighbour's clock may lead by 70 ps at the slow corner and 50 ps at the
# fast one, and the bound holds at both
[[timing.port]]
name = ["bus_in_*", "res_in_*"]
modes = ["func"]
input_ns = [-0.050, 0.418]

[[timing.port]]
name = ["bus_out_*", "res_out_*"]
modes = ["func"]
output_ns = [0.0, 0.775]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
