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

# The stitched chains reach each tile's scan_in[0] through a lockup latch,
# where the RTL wires the top's scan_in port straight in. A tile reads
# scan_in only while scan_en is high, so the pins are held at 0 for the
# functional comparison.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "g_tile*.tile_instance/scan_in[0]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and chains 0 to 7 enter their tiles through lockup latches"

# Scan lockup latches and the APB byte address
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch sits where each of chains 0 to 7 passes from the top's clock tree into its tile's"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the two byte-address bits are not decoded"

# Clock-domain crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["apb_regs.u_cfg_crossing.acknowledge", "apb_regs.u_cfg_crossing.reload", "apb_regs.u_cfg_crossing.request", "apb_regs.u_status_crossing.acknowledge", "apb_regs.u_status_crossing.toggle", "apb_regs.u_wmem_crossing.acknowledge", "apb_regs.u_wmem_crossing.request"]
reason = "toggles and four-phase handshake signals, each through an eid_sync of two stages"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["pclk_reset_sync.stages"]
reason = "presetn is asynchronous at the pin and passes the pclk domain's three-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["clk_reset_sync.stages"]
reason = "rst_n is asynchronous at the pin and passes the clk domain's three-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["clk_reset_sync.stages[2]", "pclk_reset_sync.stages[2]"]
reason = "each domain's synchronized reset tells the other side that it is in reset, through that side's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.u_wmem_crossing.read_hold"]
to = ["apb_regs.u_wmem_crossing.wmem_rdata"]
reason = "read data is held on the clk side before the acknowledge toggles, and pclk takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.u_wmem_crossing.write", "apb_regs.wmem_wdata", "apb_regs.wmem_addr"]
to = ["apb_regs.u_wmem_crossing.acc_write", "apb_regs.u_wmem_crossing.acc_wdata", "apb_regs.u_wmem_crossing.acc_addr"]
reason = "the access is held on the pclk side from the request until the acknowledge, and clk takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.u_status_crossing.snapshot"]
to = ["apb_regs.u_status_crossing.pclk_status"]
reason = "the snapshot is held on the clk side until pclk acknowledges it, and pclk copies it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["apb_regs.u_cfg_crossing.transfer_bound", "apb_regs.u_cfg_crossing.transfer_enable"]
to = ["apb_regs.u_cfg_crossing.cfg_et_bound", "apb_regs.u_cfg_crossing.cfg_enable"]
reason = "the shadow values are held on the pclk side from the request until the acknowledge, and clk loads them on the synchronized request"
