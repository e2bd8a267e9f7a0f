# Setup repair after global placement, at the slow corner

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_IN)

estimate_parasitics -placement

# We repair to 10 ps of slack, which legalization and the clock tree
# will take back from the flops at the tile's edges.
repair_timing -setup -setup_margin 10 -verbose

write_db $build/$::env(STAGE_OUT).odb
