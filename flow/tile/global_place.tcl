# Tile global placement and scan stitching

source $::env(FLOW_DIR)/common.tcl
load_stage 2_5_scan

set block [ord::get_db_block]

# Driver of a net, and the input of a one-input cell
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Rows by index from the core's lower edge
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set row_of([expr {([[$row getBBox] yMin] - [$core yMin]) / $row_height}]) $row
}
set last_row [expr {[llength [$block getRows]] - 1}]

# Spans taken in each row by the taps and end caps
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend taken([expr {([$box yMin] - [$core yMin]) / $row_height}]) [list [$box xMin] [$box xMax]]
}

# Place cells side by side from one end of a row inward, past taken spans
proc place_in_row {cells row_index from_east} {
    global row_of taken
    set row $row_of($row_index)
    set box [$row getBBox]
    set x [expr {$from_east ? [$box xMax] : [$box xMin]}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        set moved 1
        while {$moved} {
            set moved 0
            set low [expr {$from_east ? $x - $width : $x}]
            set high [expr {$low + $width}]
            foreach span $taken($row_index) {
                if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
                    set x [expr {$from_east ? [lindex $span 0] : [lindex $span 1]}]
                    set moved 1
                }
            }
        }
        set low [expr {$from_east ? $x - $width : $x}]
        $inst setOrient [$row getOrient]
        $inst setLocation $low [$box yMin]
        $inst setPlacementStatus FIRM
        lappend taken($row_index) [list $low [expr {$low + $width}]]
        set x [expr {$from_east ? $low : $low + $width}]
    }
}

# Edge stages
# The link bus flop of each bit stands at the east edge in the row of its
# bus_out pin, and the result flop at the west edge by its res_out pin, so
# that each channel crossing starts right at the tile's edge. The scan flop
# has only QN, so an inverter sits between it and the pin. Both stay fixed
# through global placement.
set edge_cells {}
foreach {pattern from_east} {bus_out_* 1 res_out_* 0} {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set cells [driver_of [$bterm getNet]]
        if {![string match SDFH* [[[lindex $cells 0] getMaster] getName]]} {
            lappend cells [driver_of [input_net [lindex $cells 0]]]
        }
        if {![string match SDFH* [[[lindex $cells end] getMaster] getName]]} {
            error "[$bterm getName] is not driven by a flop through at most one cell"
        }
        set pin_y [[$bterm getBBox] yMin]
        set row_index [expr {min($last_row, max(0, ($pin_y - [$core yMin]) / $row_height))}]
        place_in_row $cells $row_index $from_east
        lappend edge_cells {*}$cells
    }
}
puts "Placed [llength $edge_cells] edge stage cells"

global_placement -density 0.64 -timing_driven -routability_driven

foreach inst $edge_cells {
    $inst setPlacementStatus PLACED
}

# Scan chains
# The flops are cut into four stripes of equal count from west to east, one
# chain each. A chain climbs the west half of its stripe and comes down the
# east half, so both of its ends lie near the south edge and its ports.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set chains 4
set band [expr {4 * 270}]

proc serpentine {members band upward} {
    set ordered {}
    foreach member $members {
        set row [expr {[lindex $member 2] / $band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set x [lindex $member 1]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend ordered [list [lindex $member 0] $row $x]
    }
    set ordered [lsort -integer -index 2 $ordered]
    return [lsort -integer -index 1 $ordered]
}

set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set order [concat \
        [serpentine [lrange $stripe 0 [expr {$middle - 1}]] $band 1] \
        [serpentine [lrange $stripe $middle end] $band 0]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low until stitching, so the port moves to the
    # last flop's output and the tie is left without load.
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port connect $previous
    puts "Chain $chain: [llength $order] flops"
}

remove_unloaded_ties
global_connect

write_db $build/3_1_global_place.odb
