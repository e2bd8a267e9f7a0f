# Tile pins, placed from the data flow

source $::env(FLOW_DIR)/common.tcl
load_stage 2_3_pdn

source $::env(FLOW_DIR)/pin_procs.tcl

# West and east edges
# Each west pin has its east partner at the same y, so identical tiles face
# each other pin to pin across the channel. The pins alternate between M4
# and M6 and spread over the height.
set west_pins [concat res_out_valid [bits res_out_data 32] bus_in_valid [bits bus_in_data 256]]
set east_pins [concat res_in_valid [bits res_in_data 32] bus_out_valid [bits bus_out_data 256]]
set edge_low 4.0
set edge_high [expr {$die_height - 2.0}]
set m4_count [expr {([llength $west_pins] + 1) / 2}]
set m6_count [expr {[llength $west_pins] - $m4_count}]

set slots {}
foreach y [spread [free_tracks M4 $edge_low $edge_high] $m4_count] {
    lappend slots [list $y M4]
}
foreach y [spread [free_tracks M6 $edge_low $edge_high] $m6_count] {
    lappend slots [list $y M6]
}
set slots [lsort -real -index 0 $slots]

foreach west $west_pins east $east_pins slot $slots {
    lassign $slot y layer
    place_side_pin $west $layer 0 $y
    place_side_pin $east $layer $die_width $y
}

# South edge
# clk sits at the centre with the reset and test pins. Weights and bounds go
# west of it, and the window and seed east, above the strip's window reader.
set centre [expr {$die_width / 2}]
set clock_x ""
foreach x [free_tracks M5 [expr {$centre - 1.0}] [expr {$centre + 1.0}]] {
    if {$clock_x eq "" || abs($x - $centre) < abs($clock_x - $centre)} {
        set clock_x $x
    }
}
place_side_pin clk M5 $clock_x 0

set weight_pins [concat wgt_req [bits wgt_bin 4] wgt_valid [bits wgt_data 128] [bits cfg_et_bound 48]]
set control_pins [concat rst_n scan_en test_mode [bits scan_in 4] [bits scan_out 4]]
set window_pins [concat tile_ready seed_valid [bits seed_param 19] win_valid [bits win_data 128]]

set control_low [expr {$centre - 2.0}]
set control_high [expr {$centre + 2.0}]
set control_slots {}
foreach x [free_tracks M5 $control_low $control_high] {
    if {abs($x - $clock_x) > 0.3} {
        lappend control_slots $x
    }
}
foreach name $control_pins x [spread $control_slots [llength $control_pins]] {
    place_side_pin $name M5 $x 0
}
foreach name $weight_pins x [spread [free_tracks M5 1.5 [expr {$control_low - 0.2}]] [llength $weight_pins]] {
    place_side_pin $name M5 $x 0
}
foreach name $window_pins x [spread [free_tracks M5 [expr {$control_high + 0.2}] [expr {$die_width - 1.5}]] [llength $window_pins]] {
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
