# Tile detailed routing

source $::env(FLOW_DIR)/common.tcl
read_db $build/$::env(STAGE_IN).odb
source $::env(FLOW_DIR)/tile/settings.tcl

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# The kit's LEF has no antenna rules, so the check can only confirm that
# there is nothing to repair.
check_antennas -report_file $build/reports/antennas.txt

write_db $build/$::env(STAGE_OUT).odb
