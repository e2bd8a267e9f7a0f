# Loading and figures of the tile's stages from the clock tree on

# The SDC takes each port budget from a register near the mean clock arrival,
# which it picks as it is read, so the parasitics go in first. The settings
# are sourced at global level, where the stage script reads its margins.
proc load_built_stage {name} {
    global build
    set ::clock_tree_built 1
    read_db $build/$name.odb
    prepare_design
    uplevel #0 [list source $::env(FLOW_DIR)/tile/settings.tcl]
    estimate_parasitics -placement
    read_sdc $::env(SDC_FILE)
}

# Timing, cells and clock arrival, printed and kept in reports/NAME.txt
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

# Hold misses that repair_timing leaves
# repair_timing declines a hold fix wherever the driver has less setup slack
# than the margin, even when the delay cell would drive the missing pin
# alone. A link of a scan chain that leaves an edge flop is such a case. Each
# such pin with 100 ps of setup slack to spare gets a delay cell of its own.
proc mend_hold {} {
    global hold_margin
    set missing {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] {
        if {![[$path pin] is_top_level_port]} {
            lappend missing [get_full_name [$path pin]]
        }
    }
    set mended 0
    foreach name $missing {
        if {[get_property [get_pins $name] slack_max] < 100} continue
        insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins [get_pins $name] \
            -buffer_name hold_mend_[incr mended] -net_name hold_mend
    }
    puts "Mended hold at $mended of [llength $missing] pins under the margin"
}
