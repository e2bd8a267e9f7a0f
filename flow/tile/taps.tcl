# Tile well taps and end caps

source $::env(FLOW_DIR)/common.tcl
load_stage 2_1_floorplan

# Taps every 25 um in alternate rows keep every cell well within the kit's
# 30 um tap distance.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/2_2_taps.odb
