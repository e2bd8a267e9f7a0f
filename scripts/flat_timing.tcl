# Flat timing of eid_top with its eight tiles, in one mode (MODE=func or shift)
# Seen to fail: SETUP_MARGIN=900 (ps) fails every setup line, and the top's SPEF given as TILE_SPEF_SLOW fails the parasitics check.

source scripts/flat_design.tcl

set failed 0
set report_file build/own_checks/flat_timing_$mode.rpt
file delete $report_file
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "estimated"} {
    puts "note: parasitics are estimated from placement, not extracted"
}
if {$clocks ne "propagated"} {
    puts "note: clocks are ideal, so skew and the tile clock leads are not in these slacks"
}

# Margins are 0 at sign-off, and a positive one serves to see the check fail.
set margin(max) 0.0
set margin(min) 0.0
if {[info exists ::env(SETUP_MARGIN)]} {
    set margin(max) $::env(SETUP_MARGIN)
}
if {[info exists ::env(HOLD_MARGIN)]} {
    set margin(min) $::env(HOLD_MARGIN)
}

proc verdict {ok line} {
    global failed
    if {$ok} {
        puts "PASS  $line"
    } else {
        puts "FAIL  $line"
        incr failed
    }
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Whole design
# Setup and hold at both corners
puts "\nWhole design, mode $mode"
foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
        set worst [sta::worst_slack -$side -scene $corner]
        set total [sta::total_negative_slack -$side -scene $corner]
        if {![string is double -strict $worst] || abs($worst) > 1e6} {
            verdict 0 "$check/$mode/$corner: no path is timed"
            continue
        }
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack] 0]
        verdict [expr {$worst >= $margin($side)}] [format "%s/%s/%s: worst %.1f ps, total %.1f ps, %s -> %s" \
            $check $mode $corner $worst $total [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
        report_checks -path_delay $side -scenes $corner -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $report_file
    }
}

# Tile boundary pins
# The south edge faces the strip. The bus enters a tile from the west and
# leaves east, and the result chain runs the other way.
set south_in {}
set south_out {}
foreach tile $tiles {
    set index [regsub {^g_tile\[(\d+)\].*} $tile {\1}]
    foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $tile]]] {
        set port [get_property $pin name]
        set direction [get_property $pin direction]
        if {$port eq "clk"} continue
        if {[regexp {^bus_in_} $port]} {
            lappend bus_in($index) $pin
        } elseif {[regexp {^bus_out_} $port]} {
            lappend bus_out($index) $pin
        } elseif {[regexp {^res_in_} $port]} {
            lappend result_in($index) $pin
        } elseif {[regexp {^res_out_} $port]} {
            lappend result_out($index) $pin
        } elseif {$direction eq "input"} {
            lappend south_in $pin
        } else {
            lappend south_out $pin
        }
    }
}

# Crossing groups
# Tile k's bus input comes from tile k-1's east edge flop and its result
# input from tile k+1's west edge flop. The edge stages are the west and east
# bus flops of the top and the result collector beside tile 0.
set bus_crossing {}
set result_crossing {}
for {set index 0} {$index < 7} {incr index} {
    lappend bus_crossing {*}$bus_in([expr {$index + 1}])
    lappend result_crossing {*}$result_in($index)
}
set groups [dict create \
    strip_to_tile $south_in \
    tile_to_strip $south_out \
    tile_to_tile_bus $bus_crossing \
    tile_to_tile_result $result_crossing \
    edge_stage [concat $bus_in(0) $bus_out(7) $result_out(0)]]

puts "\nTile boundary paths, mode $mode (worst slack, endpoints below 0, worst path)"
dict for {group pins} $groups {
    foreach corner {slow fast} {
        foreach side {max min} check {setup hold} {
            set label "$group/$check/$mode/$corner"
            set paths [find_timing_paths -through $pins -path_delay $side -scenes $corner \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                verdict 0 "$label: no path is timed through [llength $pins] tile pins"
                continue
            }
            set worst [lindex $paths 0]
            set slack [ps [$worst slack]]
            set start [get_full_name [[[$worst path] start_path] pin]]
            set end [get_full_name [$worst pin]]

            set failing 0
            foreach path [find_timing_paths -through $pins -path_delay $side -scenes $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin($side)] {
                if {[ps [$path slack]] < $margin($side)} {
                    incr failing
                }
            }
            verdict [expr {$slack >= $margin($side)}] [format "%s: %s ps, %d endpoints, %s -> %s" \
                $label $slack $failing $start $end]

            report_checks -through $pins -path_delay $side -scenes $corner -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 >> $report_file
        }
    }
}

puts "\nworst paths of each group: $report_file"
if {$failed} {
    puts "flat timing, mode $mode: FAIL ($failed)"
    exit 1
}
puts "flat timing, mode $mode: PASS"
