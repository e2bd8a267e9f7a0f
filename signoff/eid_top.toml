# eid_top: the top level with its ten SRAMs and eight tiles
include = "signoff/eid_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/eid_top/1_synth.v"
odb = "build/eid_top/6_final.odb"
gds = "build/eid_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eid_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/eid_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "eid_tile"
lef = "build/eid_tile/views/eid_tile.lef"
gds = "build/eid_tile/6_final.gds"
lib = { slow = "build/eid_tile/views/eid_tile_slow.lib", fast = "build/eid_tile/views/eid_tile_fast.lib", typical = "build/eid_tile/views/eid_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
