# Top floorplan: a row of tiles along the north edge over a strip of SRAMs

source $::env(FLOW_DIR)/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TILE_VIEWS)/eid_tile.lef
read_verilog $build/1_synth.v
link_design eid_top
read_sdc $::env(SDC_FILE)
prepare_design

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster eid_tile]
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]

# Snap up to a multiple of step (um)
proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Row of tiles
# The 8 um channels leave a 72 um pitch. Tile origins sit on multiples of
# 0.192 um, the common pitch of M4 and M6, so that the tiles' pins stay on
# the top's tracks.
set channel 8.0
set pitch [expr {$tile_width + $channel}]
set row_width [expr {8 * $tile_width + 7 * $channel}]
set side_margin [snap 16.0 0.048]
set die_width [expr {$row_width + 2 * $side_margin}]

# Strip
# The SRAMs stand on the core's lower edge. The gap above them holds the
# strip registers under the tiles' south pins and carries the east-west
# wires, because the SRAMs block M1 to M4 and leave only M6 across them.
# With a 6 um gap the global route before overflow repair had 21,829 gcell
# overflows over the SRAM row, and the detours cost 300 ps of setup once
# routed. A 16 um gap left 3,637.
set core_margin 1.08
set sram_y [snap [expr {$core_margin + 1.08}] 0.192]
set strip_gap 16.0
set tile_y [snap [expr {$sram_y + $sram_height + $strip_gap}] 0.192]
set die_height [snap [expr {$tile_y + $tile_height + 2.0}] 0.27]

puts [format "Die %.3f x %.3f um, tiles at y %.3f, SRAMs at y %.3f" $die_width $die_height $tile_y $sram_y]

set site_width 0.054
set row_height 0.27
set core_right [expr {$core_margin + floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_top [expr {$core_margin + floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Tiles, by their index in the netlist
set tiles 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "tile [$inst getName] has no index"
    }
    set x [expr {$side_margin + $index * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0 -exact
    incr tiles
}

# SRAMs
# Window SRAM k stands 20 um into tile k's span, mirrored so that its pins
# face east to its window reader. Weight SRAM 0 is centred on the channel
# between tiles 1 and 2 and weight SRAM 1 on the one between tiles 5 and 6.
set srams 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set name [$inst getName]
    if {[regexp {g_strip\\?\[(\d+)\\?\]} $name -> index]} {
        set x [expr {$side_margin + $index * $pitch + 20.0}]
    } elseif {[regexp {g_weights\\?\[(\d+)\\?\]} $name -> index]} {
        set left_tile [expr {1 + 4 * $index}]
        set centre [expr {$side_margin + $left_tile * $pitch + $tile_width + $channel / 2}]
        set x [expr {$centre - $sram_width / 2}]
    } else {
        error "SRAM $name is neither a window nor a weight SRAM"
    }
    place_macro -macro_name $name -location [list [snap $x 0.048] $sram_y] -orientation MY -exact
    incr srams
}

if {$tiles != 8 || $srams != 10} {
    error "placed $tiles tiles and $srams SRAMs, expected 8 and 10"
}

write_db $build/2_1_floorplan.odb
