# Top global routing: the clock evened on the routes, then repair on the
# routed estimate

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/clock_figures.tcl
source $::env(FLOW_DIR)/top/clock_balance.tcl
read_db $build/$::env(STAGE_IN).odb
read_sdc $::env(SDC_FILE)
prepare_design
source $::env(FLOW_DIR)/top/settings.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# The router's resistance-aware mode keeps the H-tree on M6 and M7. Without
# it the crowded strip gap sent the tiles 4 to 7 half of the tree down to M4
# and M5 with detours, 37 to 44 ps a segment against 4 to 11, and the tile
# clock pins came out 315 to 417 ps apart instead of 289 to 296 ps.
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose -resistance_aware

# Clock
# The global router takes parts of the H-tree down to lower layers or around
# crowded places, differently in each run, and detailed routing keeps what
# it was given. So the tree is evened here, on the routes that the rest of
# the flow keeps. Only the edited clock nets are routed again. The tile
# clock pins are evened by buffers ahead of the early leaves, and then each
# branch moves to its tiles' registers by buffers at the start of its delay
# line.
map_rows
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    even_leaves
    global_route -end_incremental
}
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    set moved [shift_branches]
    global_route -end_incremental
    if {!$moved} break
}

# The tree's cells are fixed, so that the legalizer moves only repair cells
# and the clock keeps its routes.
hold_clock_cells

# The edits above leave the supply nets' parasitics marked stale, which the
# estimate from global routes never clears and the repairs then refuse
# (EST-0104). An estimate from placement clears them.
estimate_parasitics -placement

# Port budgets count from the routed tree's mean arrival, so the constraints
# are read again once the routes stand.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
top_clock_figures grt_routed

# Repair
# Each repair moves a few cells, so their nets are routed again.
# The slew margin covers the step from these routes to extracted wires.
# Long scan and test enable nets read about a third slower extracted.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
detailed_placement
global_route -end_incremental

# The timing repair works on placement estimates. On the router's estimate,
# after the incremental block above, repair_timing stopped twice at its
# first step with GRT-0228 (an edge usage of 65535, a count that went below
# zero in the router's incremental updates). With placement estimates the
# resizer asks the router for nothing, and the changed nets are routed once
# at the end of the block. Those estimates miss the detours of crowded
# routes, so the ECO stages repair again on extracted wires.
estimate_parasitics -placement
# Gate cloning once copied a delay line's last buffer and left the copy's
# input open, with 65 registers behind it, so it is turned off here.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_hold -hold_margin $hold_margin -max_buffer_percent 40 -skip_gate_cloning
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# Figures on the router's estimate of the repaired routes
estimate_parasitics -global_routing
top_clock_figures grt

write_db $build/$::env(STAGE_OUT).odb
