# Pin order of a level's final layout, edge by edge

read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Each signal pin goes to the edge that its shape touches. West and east
# pins run from south to north, south and north pins from west to east.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$die xMin]} {
            set side west
            set key $y
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
            set key $y
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
            set key $x
        } elseif {[$box yMax] >= [$die yMax]} {
            set side north
            set key $x
        } else {
            error "pin [$bterm getName] does not touch the die edge"
        }
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        lappend rows [list $side $key [$bterm getName] [string tolower [$bterm getIoType]] \
            [$layer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

set out [open $::env(PIN_ORDER_FILE) w]
puts $out "# [$block getName] pin order from 6_final.odb, written by flow/pin_order.tcl"
puts $out "side,position,pin,direction,layer,x_um,y_um"
foreach side {west south east north} {
    set position 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]] {
        lassign $row side key name direction layer x y
        puts $out [format "%s,%d,%s,%s,%s,%.3f,%.3f" $side $position $name $direction $layer $x $y]
        incr position
    }
}
close $out
puts "pin order: [llength $rows] pins in $::env(PIN_ORDER_FILE)"
