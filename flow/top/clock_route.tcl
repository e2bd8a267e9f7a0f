# Top clock tree evened on the global routes
#
# The global router takes parts of the H-tree down to lower layers or around
# crowded places, and differently from one run to the next. Here the design
# is routed once, the tile clock pins are evened by buffers ahead of the
# early leaves, and then every branch is moved to its tiles' registers by
# buffers at the start of its delay line. The routes are left for the next
# stage, which routes again from scratch.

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

pin_access
global_route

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
global_connect

write_db $build/$::env(STAGE_OUT).odb
