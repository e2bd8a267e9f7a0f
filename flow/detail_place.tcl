# Detailed placement

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_IN)

detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from placement and repair still have open supply pins
global_connect

write_db $build/$::env(STAGE_OUT).odb
