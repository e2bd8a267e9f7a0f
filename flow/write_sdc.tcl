# Constraints of one mode, as sign-off reads them, for hand-off

# The parasitics go in before the constraints, so that the port budgets are
# taken against the extracted clock tree.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
read_db $build/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(SDC_OUT)
