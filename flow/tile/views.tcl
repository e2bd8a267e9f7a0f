# Tile abstract and timing view for the top, one corner per session

# The SDC skips its input drivers here, because write_timing_model would add
# the clock driver's delay to every arc. The test pins stay free, so that the
# view keeps the scan arcs of the top's shift mode.
set ::eid_timing_view 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

# The parasitics go in before the constraints, so that the port budgets are
# taken against the extracted clock tree.
read_db $build/$::env(STAGE_IN).odb
read_spef $build/$::env(STAGE_IN).spef
read_sdc $::env(SDC_FILE)
prepare_design

# With several corners loaded, every view would get the slow clock-to-output
# and hide hold misses at the top, so each session holds one corner. The
# model's port arcs are replaced by the measured ones of flow/view_arcs.tcl,
# which also runs one corner per session.
set corner [lindex $corners 0]
write_timing_model -scene $corner -library_name eid_tile_$corner -cell_name eid_tile \
    $build/views/eid_tile_${corner}_model.lib

# Abstract
# Every layer that the tile routes on (M1 to M6) is obstructed over the
# whole tile, around the signal pins on M4 to M6 and the supply pins on M6.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/eid_tile.lef
}
