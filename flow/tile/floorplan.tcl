# Tile floorplan: die and core from the synthesized area

source $::env(FLOW_DIR)/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_verilog $build/1_synth.v
link_design eid_tile
read_sdc $::env(SDC_FILE)
prepare_design

# Cell area
# Every flop is counted at the size of its scan twin, which replaces it
# before placement.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [$master getName] -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Die and core
# The die is 64 um wide, so that tiles at a 72 um pitch leave 8 um channels.
# The height gives 58% utilization of the core.
set utilization 0.58
set site_width 0.054
set row_height 0.27
set die_width 64.0
set side_margin [expr {16 * $site_width}]
set end_margin [expr {3 * $row_height}]
set core_width [expr {floor(($die_width - 2 * $side_margin) / $site_width) * $site_width}]
set rows [expr {int(ceil($cell_area / $utilization / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $end_margin}]

puts [format "Cell area %.1f um2 (%d flops at scan size), core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $flops $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side_margin $end_margin [expr {$side_margin + $core_width}] [expr {$end_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

write_db $build/2_1_floorplan.odb
