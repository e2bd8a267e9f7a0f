# Top power grid

source $::env(FLOW_DIR)/common.tcl
load_stage 2_2_taps

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps in line with the tiles' own
# The link bus and result chain cross the channels and side margins on M4 and
# M6 at the tiles' pin heights, which keep clear of the tiles' M6 straps. So
# the top's M6 straps take exactly the tiles' heights.
set strap_pitch 5.4
set tile_master [[ord::get_db] findMaster eid_tile]
set lowest 1e12
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                set lowest [expr {min($lowest, ([$box yMin] + [$box yMax]) / 2.0)}]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        set tile_y [lindex [$inst getLocation] 1]
    }
}
set core_y [[$block getCoreArea] yMin]
set first_strap [expr {double($tile_y + $lowest - $core_y) / $dbu}]
set m6_offset [expr {$first_strap - floor($first_strap / $strap_pitch) * $strap_pitch}]

# Rails, strip straps and mesh
# M8 runs parallel to M6, so sparse M7 straps join the two and cross the
# tiles' M6 supply straps as well.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.4 -pitch 20.0 -offset 10.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 pins join the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Tiles: their M6 pins join the M7 straps
define_pdn_grid -name tile -voltage_domains CORE -macro -cells eid_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# Channels free of the top's M6
# Some link pins sit one track above a tile strap. Inside the tile the strap
# ends short of the pin, but in a channel the top's strap ran on beside the
# wire, too close to a wide wire (three M6 spacing errors in an earlier run).
# Over the tiles the tiles' own straps, joined from M7, carry the supply, so
# the top's M6 straps and their vias leave the span of the tile row, apart
# from the vias onto the tiles' straps. They stay in the side margins, which
# hold the edge bus stages: without them those cells hung on M5 straps
# 140 um long and dropped 44% of the supply in a sign-off run. There they
# end as short of the tile's edge as the tile's own straps do inside it,
# because the link pins at the edge need that room (two M6 errors beside
# tiles 0 and 7 that the router could not clear).
set row_low $tile_y
set row_high [expr {$tile_y + [$tile_master getHeight]}]
set tile_spans {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        set box [$inst getBBox]
        lappend tile_spans [list [$box xMin] [$box xMax]]
    }
}
set tile_spans [lsort -integer -index 0 $tile_spans]
set row_west [lindex $tile_spans 0 0]
set row_east [lindex $tile_spans end 1]
set strap_gap 1e12
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                set strap_gap [expr {min($strap_gap, [$box xMin], [$tile_master getWidth] - [$box xMax])}]
            }
        }
    }
}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$y < $row_low || $y > $row_high} continue
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {"M6" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                if {$x < $row_west - $strap_gap || $x > $row_east + $strap_gap} continue
                set over_tile 0
                foreach span $tile_spans {
                    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                        set over_tile 1
                    }
                }
                if {$over_tile} continue
                odb::dbSBox_destroy $sbox
                incr removed
                continue
            }
            set layer [$sbox getTechLayer]
            if {[$layer getName] ne "M6"} continue

            # A strap across the row keeps its pieces in the margins
            set west [$sbox xMin]
            set east [$sbox xMax]
            set low [$sbox yMin]
            set high [$sbox yMax]
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            incr removed
            if {$west < $row_west - $strap_gap} {
                odb::dbSBox_create $swire $layer $west $low [expr {$row_west - $strap_gap}] $high $shape
            }
            if {$east > $row_east + $strap_gap} {
                odb::dbSBox_create $swire $layer [expr {$row_east + $strap_gap}] $low $east $high $shape
            }
        }
    }
}
puts "Removed $removed M6 supply shapes of the top from the tile row, margins apart ([expr {$strap_gap / double($dbu)}] um short of the row)"

# Every supply shape must reach the pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
