# Tile ECO on the routed database: slew, capacitance and timing on the
# extracted wires, then routing of the nets that changed

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/stage_procs.tcl
read_db $build/$::env(STAGE_IN).odb
prepare_design
source $::env(FLOW_DIR)/tile/settings.tcl
set block [ord::get_db_block]

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/objects
write_spef $build/objects/eco_start.spef
foreach corner $corners {
    read_spef -corner $corner $build/objects/eco_start.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
stage_report eco_start

# Cells as routed
# They are locked, so that detailed placement moves only what the repair
# adds or resizes.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Repair
# The slew margin covers the change from the extracted wires to the routes
# that follow: every signal is routed again below, and in one build that
# took a 96-load net of the hidden layer from 285 to 325 ps against the
# 320 ps limit, past a 10% margin. Setup is repaired only where it fails,
# since every added cell means another route. Hold keeps 5 ps, because a
# tile's hold paths read 4 to 6 ps less in flat timing across the top than
# in the tile alone, and the tile alone came out at +1.0 to +2.8 ps at FF.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_gate_cloning
repair_timing -hold -hold_margin 5 -setup_margin 0

# A resized cell can overlap its locked neighbour, so resized cells are
# released to the legalizer too.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# Routing
# Routed wires left in place are routed a second time on top by the
# detailed router (433,000 violations in a trial), so when the repair
# changed anything, every signal wire is taken off and the design is routed
# again along its guides. Only the changed nets get new guides.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
puts "ECO: $changed cells added, moved or resized"
if {$changed == 0} {
    global_route -end_incremental
    write_db $build/$::env(STAGE_OUT).odb
    exit
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco_antennas.txt

write_db $build/$::env(STAGE_OUT).odb
