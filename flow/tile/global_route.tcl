# Tile global routing, with repair on the routed estimate

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/stage_procs.tcl
load_built_stage $::env(STAGE_IN)

pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report grt_routed

# Repair
# Each repair moves a few cells, so their nets are routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
mend_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
stage_report grt

write_db $build/$::env(STAGE_OUT).odb
