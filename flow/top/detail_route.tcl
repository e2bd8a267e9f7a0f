# Top detailed routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_IN)
source $::env(FLOW_DIR)/top/settings.tcl

detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/objects/maze.log \
    -drc_report_iter_step 5 -verbose 1

# The kit's LEF has no antenna rules, so this finds nothing to repair, but
# it runs so that a later kit release is not missed.
check_antennas -report_file $build/reports/antennas.txt

write_db $build/$::env(STAGE_OUT).odb
