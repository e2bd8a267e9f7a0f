# Parasitics of a routed stage
# Extraction rewrites every routed wire in memory, without the router's
# patches and end extensions, and the detailed router then finds violations
# along almost every net. So it runs in a session of its own, and the
# database is not written back.

source $::env(FLOW_DIR)/common.tcl
read_db $build/$::env(STAGE_IN).odb
prepare_design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/objects
write_spef $build/objects/$::env(STAGE_IN).spef
