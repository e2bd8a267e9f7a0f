# Top pins, placed from the data flow

source $::env(FLOW_DIR)/common.tcl
load_stage 2_3_pdn
source $::env(FLOW_DIR)/pin_procs.tcl

set tile_master [[ord::get_db] findMaster eid_tile]
set sram_master [[ord::get_db] findMaster fakeram_256x128]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        set tile($index) $inst
    }
}

# A tile pin's layer and centre y
proc tile_pin_place {inst pin_name} {
    global dbu
    set iterm [$inst findITerm $pin_name]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
        }
    }
    set box [$iterm getBBox]
    return [list $layer [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A port and its tile partner at the same height
proc place_facing {port inst tile_pin x} {
    lassign [tile_pin_place $inst $tile_pin] layer y
    place_side_pin $port $layer $x $y
}

# West edge
# The link bus enters at the height of tile 0's bus pins, so that it runs
# straight through the edge stage, and the results leave beside the collector
# at the height of tile 0's result pins.
place_facing bus_in_valid $tile(0) bus_in_valid 0
for {set i 0} {$i < 256} {incr i} {
    place_facing "bus_in_data\[$i\]" $tile(0) "bus_in_data\[$i\]" 0
}
place_facing res_valid $tile(0) res_out_valid 0
for {set i 0} {$i < 32} {incr i} {
    place_facing "res_data\[$i\]" $tile(0) "res_out_data\[$i\]" 0
}

# Seeds along the strip's west edge, by the seed FIFO
set sram_bottom 1e9
set sram_top 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram_master} {
        set box [$inst getBBox]
        set sram_bottom [expr {min($sram_bottom, double([$box yMin]) / $dbu)}]
        set sram_top [expr {max($sram_top, double([$box yMax]) / $dbu)}]
    }
}
set seed_pins [concat seed_valid seed_ready [bits seed_data 25]]
set seed_low [expr {$sram_bottom + 20.0}]
set seed_high [expr {$sram_top - 20.0}]
set m4_count [expr {([llength $seed_pins] + 1) / 2}]
set slots {}
foreach y [spread [free_tracks M4 $seed_low $seed_high] $m4_count] {
    lappend slots [list $y M4]
}
foreach y [spread [free_tracks M6 $seed_low $seed_high] [expr {[llength $seed_pins] - $m4_count}]] {
    lappend slots [list $y M6]
}
foreach name $seed_pins slot [lsort -real -index 0 $slots] {
    lassign $slot y layer
    place_side_pin $name $layer 0 $y
}

# East edge
place_facing bus_out_valid $tile(7) bus_out_valid $die_width
for {set i 0} {$i < 256} {incr i} {
    place_facing "bus_out_data\[$i\]" $tile(7) "bus_out_data\[$i\]" $die_width
}

# South edge
# clk at the centre with the resets and test pins, the cell stream on both
# sides over the feeder's input register, and APB east of it.
set centre [expr {$die_width / 2}]
set clock_x ""
foreach x [free_tracks M5 [expr {$centre - 1.0}] [expr {$centre + 1.0}]] {
    if {$clock_x eq "" || abs($x - $centre) < abs($clock_x - $centre)} {
        set clock_x $x
    }
}
place_side_pin clk M5 $clock_x 0

set control_pins [concat rst_n pclk presetn scan_en test_mode [bits scan_in 9] [bits scan_out 9]]
set control_low [expr {$centre - 3.0}]
set control_high [expr {$centre + 3.0}]
set control_slots {}
foreach x [free_tracks M5 $control_low $control_high] {
    if {abs($x - $clock_x) > 0.3} {
        lappend control_slots $x
    }
}
foreach name $control_pins x [spread $control_slots [llength $control_pins]] {
    place_side_pin $name M5 $x 0
}

set stream_pins [concat cs_valid cs_sof cs_ready [bits cs_event 4] [bits cs_data 256]]
set half [expr {[llength $stream_pins] / 2}]
set stream_west [lrange $stream_pins 0 [expr {$half - 1}]]
set stream_east [lrange $stream_pins $half end]
foreach name $stream_west x [spread [free_tracks M5 [expr {$control_low - 30.0}] [expr {$control_low - 0.2}]] [llength $stream_west]] {
    place_side_pin $name M5 $x 0
}
foreach name $stream_east x [spread [free_tracks M5 [expr {$control_high + 0.2}] [expr {$control_high + 30.0}]] [llength $stream_east]] {
    place_side_pin $name M5 $x 0
}

set apb_pins [concat apb_psel apb_penable apb_pwrite apb_pready apb_pslverr [bits apb_paddr 12] [bits apb_pwdata 32] [bits apb_prdata 32]]
set apb_low [expr {$control_high + 32.0}]
foreach name $apb_pins x [spread [free_tracks M5 $apb_low [expr {$apb_low + 20.0}]] [llength $apb_pins]] {
    place_side_pin $name M5 $x 0
}

# Every port must have a place now
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

write_db $build/2_4_pins.odb
