# Netlist and estimated parasitics of a placed level (LEVEL, ODB, OUT_DIR), for flat timing before routing

foreach name {LEVEL ODB OUT_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL  placed_parasitics: $name is not set"
        exit 1
    }
}
if {![file exists $::env(ODB)]} {
    puts "FAIL  placed_parasitics: $::env(ODB) does not exist"
    exit 1
}

set ::env(BUILD_DIR) [file dirname $::env(ODB)]
if {![info exists ::env(TILE_VIEWS)]} {
    set ::env(TILE_VIEWS) build/eid_tile/views
}
source flow/common.tcl

read_db $::env(ODB)
prepare_design
file mkdir $::env(OUT_DIR)

# The placed database has no wires, so every net gets the placement estimate.
# One set of parasitics serves both corners, as in the routed case.
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/$::env(LEVEL).spef

# Physical cells have no function and no Liberty timing
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUT_DIR)/$::env(LEVEL).v
