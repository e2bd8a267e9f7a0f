# Clock skew, insertion delay, tile clock pin spread and clock slew, flat over both levels
# Seen to fail: on the placed databases, whose clk is one unbuffered net (tile clock pins up to 8.7 ns apart), and on a stock tree.

# Limits in ps, the specification's unless the environment tightens them
set limit(skew) 100.0
set limit(insertion) 595.0
set limit(spread) 20.0
foreach {name key} {SKEW_LIMIT skew INSERTION_LIMIT insertion SPREAD_LIMIT spread} {
    if {[info exists ::env($name)]} {
        set limit($key) [expr {min($limit($key), $::env($name))}]
    }
}

# Clock slew is limited only where the SDC says so. We note the tightest
# set_max_transition -clock_path while the SDC is read.
set clock_slew_limit ""
rename set_max_transition sdc_max_transition
proc set_max_transition {args} {
    global clock_slew_limit
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                if {$clock_slew_limit eq "" || $word < $clock_slew_limit} {
                    set clock_slew_limit $word
                }
                break
            }
        }
    }
    uplevel 1 [list sdc_max_transition {*}$args]
}

set ::env(CLOCKS) propagated
source scripts/flat_design.tcl

set failed 0
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "estimated"} {
    puts "note: parasitics are estimated from placement, not extracted"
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

# Register latencies
# The latency of a register is midway between its early and late arrival,
# as in the port budgets. Clock gates are not sinks.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
    puts "FAIL  latency: clk reaches no register"
    exit 1
}
set sinks [dict get $latencies clk]
puts "\nclk reaches [dict size $sinks] registers"

# Skew and insertion delay
foreach corner {slow fast} {
    set level_times [dict create]
    set times {}
    dict for {pin corners} $sinks {
        if {![dict exists $corners $corner]} {
            puts "FAIL  latency: no $corner arrival at [get_full_name $pin]"
            exit 1
        }
        set time [sta::time_sta_ui [dict get $corners $corner]]
        lappend times [list $time [get_full_name $pin]]
        set level top
        regexp {^(g_tile\[\d+\])} [get_full_name $pin] -> level
        dict lappend level_times $level $time
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest earliest_pin
    lassign [lindex $times end] latest latest_pin

    dict for {level values} $level_times {
        puts [format "  %-10s %-5s %6d registers, latency %6.1f to %6.1f ps" $level $corner [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    verdict [expr {$latest - $earliest <= $limit(skew)}] [format "skew/%s: %.1f ps (limit %.1f), %s at %.1f, %s at %.1f" \
        $corner [expr {$latest - $earliest}] $limit(skew) $earliest_pin $earliest $latest_pin $latest]
    verdict [expr {$latest <= $limit(insertion)}] [format "insertion/%s: %.1f ps (limit %.1f) at %s" \
        $corner $latest $limit(insertion) $latest_pin]
}

# Tile clock pins
# A tile's clock pin has no timing node of its own, so we read the arrival at
# the first cell behind it. Every tile is the same copy, so the wire from the
# pin to that cell adds the same delay in each.
puts ""
foreach tile $tiles {
    set net [get_nets [string map {[ \\[ ] \\]} $tile/clk]]
    if {[llength $net] != 1} {
        puts "FAIL  spread: no clock net inside $tile"
        exit 1
    }
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[string first $tile/ [get_full_name $pin]] == 0 && [get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} {
        puts "FAIL  spread: nothing inside $tile is clocked from its pin"
        exit 1
    }
    foreach corner {slow fast} {
        set first ""
        foreach pin $loads {
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $arrivals clk $corner]} continue
            set time [sta::time_sta_ui [dict get $arrivals clk $corner]]
            if {$first eq "" || $time < $first} {
                set first $time
            }
        }
        if {$first eq ""} {
            puts "FAIL  spread: no $corner arrival inside $tile"
            exit 1
        }
        set pin_arrival($tile,$corner) $first
    }
    puts [format "  %-24s clock pin arrival %6.1f ps (SS) %6.1f ps (FF), %d cells on the pin" $tile \
        $pin_arrival($tile,slow) $pin_arrival($tile,fast) [llength $loads]]
}
foreach corner {slow fast} {
    set widest -1
    foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
        set spread [expr {abs($pin_arrival($right,$corner) - $pin_arrival($left,$corner))}]
        if {$spread > $widest} {
            set widest $spread
            set pair "$left and $right"
        }
    }
    verdict [expr {$widest <= $limit(spread)}] [format "spread/%s: %.1f ps between %s (limit %.1f)" \
        $corner $widest $pair $limit(spread)]
}

# Clock slew
# Every pin of the tree, from the clk port through buffers, gates and muxes
# to the registers' clock pins, at each corner.
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
    if {$clock_slew_limit eq "" || $::env(CLOCK_SLEW_LIMIT) < $clock_slew_limit} {
        set clock_slew_limit $::env(CLOCK_SLEW_LIMIT)
    }
}
puts ""
if {$clock_slew_limit eq ""} {
    puts "note: the SDC sets no set_max_transition -clock_path, so clock slew is not measured"
} else {
    set tree {}
    set visited [dict create]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend queue $source
        }
    }
    while {[llength $queue]} {
        set pin [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set name [get_full_name $pin]
        if {[dict exists $visited $name]} continue
        dict set visited $name 1
        lappend tree $pin
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ni {wire combinational}} continue
                set next [$edge to_pin]
                if {[sta::is_clock $next]} {
                    lappend queue $next
                }
            }
            $edges finish
        }
    }
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin $tree {
            set highest 0.0
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
                    if {![string is double -strict $slew]} {
                        puts "FAIL  clock_slew: unreadable slew '$slew' at [get_full_name $pin]"
                        exit 1
                    }
                    set highest [expr {max($highest, $slew)}]
                }
            }
            if {$highest > $clock_slew_limit} {
                incr over
            }
            if {$highest > $worst} {
                set worst $highest
                set worst_pin [get_full_name $pin]
            }
        }
        verdict [expr {$over == 0}] [format "clock_slew/%s: %.1f ps at %s (limit %s), %d of %d tree pins over" \
            $corner $worst $worst_pin $clock_slew_limit $over [llength $tree]]
    }
}

if {$failed} {
    puts "clock report: FAIL ($failed)"
    exit 1
}
puts "clock report: PASS"
