# Slew, capacitance and fanout repair after global placement

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_IN)

estimate_parasitics -placement
repair_design -verbose

write_db $build/$::env(STAGE_OUT).odb
