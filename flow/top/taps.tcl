# Top well taps and end caps

source $::env(FLOW_DIR)/common.tcl
load_stage 2_1_floorplan

# Rows stop 4 um short of every macro, which clears the 8 um channels between
# tiles of rows altogether, so that they carry only wires and power, and
# leaves room for the SRAM pins.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 4 \
    -halo_width_y 2

write_db $build/2_2_taps.odb
