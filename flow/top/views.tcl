# Top abstract and timing view for chip integration, one corner per session

# The port drivers of the SDC are left out, as in the tile's views, because
# write_timing_model would add the driver's delay to every arc.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

read_db $build/6_final.odb
read_spef $build/6_final.spef
read_sdc $::env(SDC_FILE)
prepare_design

set corner [lindex $corners 0]
write_timing_model -scene $corner -library_name eid_top_$corner -cell_name eid_top \
    $build/views/eid_top_$corner.lib

# Abstract
# M1 to M7 are obstructed over the whole block, around the signal pins and
# the supply pins on M8 and M9.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/eid_top.lef
}
