# Pin placement helpers shared by both levels

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pin_length 0.192

# Free tracks of a layer between lo and hi (um), clear of the supply straps
proc free_tracks {layer_name lo hi} {
    global block tech dbu
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set keepout [expr {[$layer getSpacing] + [$layer getWidth]}]

    set blocked {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    lappend blocked [list [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
                } else {
                    lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
                }
            }
        }
    }

    set free {}
    foreach track $tracks {
        if {$track < $lo * $dbu || $track > $hi * $dbu} continue
        set clear 1
        foreach span $blocked {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free [expr {double($track) / $dbu}]
        }
    }
    return $free
}

# Pick count slots spread evenly over a list
proc spread {slots count} {
    set total [llength $slots]
    if {$count > $total} {
        error "$count pins need more than the $total free tracks"
    }
    if {$count == 1} {
        return [list [lindex $slots [expr {$total / 2}]]]
    }
    set picked {}
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $slots [expr {int(round($i * ($total - 1.0) / ($count - 1)))}]]
    }
    return $picked
}

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

proc place_side_pin {name layer_name x y} {
    global tech pin_length
    set width [expr {double([[$tech findLayer $layer_name] getWidth]) / [$tech getDbUnitsPerMicron]}]
    if {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
        set size [list $pin_length $width]
    } else {
        set size [list $width $pin_length]
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size -force_to_die_boundary
}
