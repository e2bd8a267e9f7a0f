# Top global routing, with repair on the routed estimate

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/clock_figures.tcl
load_stage $::env(STAGE_IN)
source $::env(FLOW_DIR)/top/settings.tcl

pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
top_clock_figures grt_routed

# Repair
# Each repair moves a few cells, so their nets are routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
top_clock_figures grt

write_db $build/$::env(STAGE_OUT).odb
