# Figures of a top stage from the clock tree on, printed and kept in reports/NAME.txt

# Clock arrival at a pin (ps), midway between early and late
proc clock_arrival {pin corner} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk $corner]} {
        error "no clk arrival at [get_full_name $pin] at the $corner corner"
    }
    return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# Latency inside a tile from its timing view (ps): the midpoint of the
# earliest and latest register, or the latest alone where the view gives no
# earliest.
proc tile_insertion {corner} {
    set file [open $::env(TILE_VIEWS)/eid_tile_$corner.lib]
    set text [read $file]
    close $file
    foreach side {min max} {
        if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
            $text -> value($side)]} {
            error "the $corner view of the tile gives no ${side}_clock_tree_path"
        }
    }
    if {$value(min) <= 0} {
        return $value(max)
    }
    return [expr {($value(min) + $value(max)) / 2.0}]
}

proc top_clock_figures {name} {
    global build corners
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set labels {slow SS fast FF typical TT}

    # Cells and area, without taps and fill
    set cells 0
    set slvt 0
    set area 0.0
    set tiles {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "eid_tile"} {
            lappend tiles $inst
        }
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }

    set lines {}
    lappend lines [format "Cells               %d (%.1f%% SLVT)" $cells [expr {100.0 * $slvt / $cells}]]
    lappend lines [format "Cell area           %.1f um2" $area]
    lappend lines [format "Setup WNS (SS)      %.1f ps" [worst_slack -max -corner slow]]
    lappend lines [format "Setup TNS (SS)      %.1f ps" [total_negative_slack -max -corner slow]]
    foreach corner $corners {
        set label [dict get $labels $corner]
        lappend lines [format "Hold WNS (%s)       %.1f ps" $label [worst_slack -min -corner $corner]]
        lappend lines [format "Hold TNS (%s)       %.1f ps" $label [total_negative_slack -min -corner $corner]]
    }

    # Registers of the top, without the SRAMs and tiles
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock {clk pclk} {
        if {![dict exists $latencies $clock]} continue
        set times {}
        dict for {pin by_corner} [dict get $latencies $clock] {
            dict for {corner time} $by_corner {
                dict lappend times $corner [sta::time_sta_ui $time]
            }
        }
        dict for {corner values} $times {
            set values [lsort -real $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lappend lines [format "%-4s arrival (%s)   %.1f to %.1f ps, mean %.1f, skew %.1f ps over %d registers" \
                $clock [dict get $labels $corner] [lindex $values 0] [lindex $values end] $mean \
                [expr {[lindex $values end] - [lindex $values 0]}] [llength $values]]
            set top_range($clock,$corner) [list [lindex $values 0] [lindex $values end]]
        }
    }

    # Tile clock pins, and the tiles' registers by their views
    foreach corner $corners {
        set pins {}
        foreach inst [lsort -dictionary [lmap tile $tiles {$tile getName}]] {
            lappend pins [clock_arrival [sta::find_pin $inst/clk] $corner]
        }
        set adjacent 0.0
        foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
            set adjacent [expr {max($adjacent, abs($right - $left))}]
        }
        set sorted [lsort -real $pins]
        lappend lines [format "Tile clock pins (%s) %s ps, spread %.1f, adjacent %.1f ps" \
            [dict get $labels $corner] [join [lmap pin $pins {format %.1f $pin}] " "] \
            [expr {[lindex $sorted end] - [lindex $sorted 0]}] $adjacent]
        if {[info exists top_range(clk,$corner)]} {
            set insertion [tile_insertion $corner]
            lassign $top_range(clk,$corner) earliest latest
            set tile_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $insertion}]
            set earliest [expr {min($earliest, [lindex $sorted 0] + $insertion)}]
            set latest [expr {max($latest, [lindex $sorted end] + $insertion)}]
            lappend lines [format "Both levels (%s)    tile registers at %.1f ps on average (view: %.1f inside), %.1f to %.1f ps with the top's" \
                [dict get $labels $corner] $tile_mean $insertion $earliest $latest]
        }
    }

    set report [open $build/reports/$name.txt w]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report

    report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
    report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1
}
