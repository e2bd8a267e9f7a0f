# Figures of a stage from the clock tree on, printed and kept in reports/NAME.txt

proc stage_report {name} {
    global build corners
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Cells and area, without taps and fill
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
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
        set label [dict get {slow SS fast FF typical TT} $corner]
        lappend lines [format "Hold WNS ($label)       %.1f ps" [worst_slack -min -corner $corner]]
        lappend lines [format "Hold TNS ($label)       %.1f ps" [total_negative_slack -min -corner $corner]]
    }

    # Clock arrival at the registers, midway between early and late, as the
    # port budgets count it
    set latencies [::clock_arrival::latencies]
    if {[dict exists $latencies clk]} {
        set times {}
        dict for {pin by_corner} [dict get $latencies clk] {
            dict for {corner time} $by_corner {
                dict lappend times $corner [sta::time_sta_ui $time]
            }
        }
        dict for {corner values} $times {
            set values [lsort -real $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lappend lines [format "Clock arrival (%s)  %.1f to %.1f ps, mean %.1f, spread %.1f ps over %d registers" \
                [dict get {slow SS fast FF typical TT} $corner] [lindex $values 0] [lindex $values end] \
                $mean [expr {[lindex $values end] - [lindex $values 0]}] [llength $values]]
        }
    }

    set report [open $build/reports/$name.txt w]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report

    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
    report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1
}
