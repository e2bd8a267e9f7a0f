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

# Clock arrival at SS of every register, by instance name
proc register_arrivals {} {
    set times [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        dict set times [get_full_name [get_cells -of_objects $pin]] [sta::time_sta_ui [dict get $corners slow]]
    }
    return $times
}

# A clock buffer that drives a register
proc is_leaf {inst} {
    global clock_buffers
    if {[[$inst getMaster] getName] ni $clock_buffers} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
            return 1
        }
    }
    return 0
}

# Arrivals of the registers below a clock buffer or clock gate
proc registers_below {inst times} {
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match ICG* $master] || [string match BUF* $master]} {
            lappend arrivals {*}[registers_below $load $times]
        } else {
            set name [string map {\\ {}} [$load getName]]
            if {[dict exists $times $name]} {
                lappend arrivals [dict get $times $name]
            }
        }
    }
    return $arrivals
}

# One clock buffer ahead of a clock buffer's or clock gate's input
proc delay_ahead {inst} {
    set block [ord::get_db_block]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
    set number 1
    while {[$block findInst clock_delay_$number] ne "NULL"} {
        incr number
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_delay_$number]
    set output [odb::dbNet_create $block clock_delay_${number}_net]
    $output setSigType CLOCK
    $input disconnect
    $input connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
