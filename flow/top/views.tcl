# Top abstract and timing view for chip integration, one corner per session

# The SDC's port drivers are held back while write_timing_model runs, as in
# the tile's views, because it would add the driver's delay to every arc.
# The SDC's output load is noted for the launch arcs below.
proc set_driving_cell {args} {
    lappend ::port_drivers $args
}
rename set_load sdc_set_load
proc set_load {args} {
    foreach word $args {
        if {[string is double -strict $word]} {
            set ::output_load $word
            break
        }
    }
    uplevel 1 [list sdc_set_load {*}$args]
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

read_db $build/6_final.odb
read_spef $build/6_final.spef
read_sdc $::env(SDC_FILE)
prepare_design

set corner [lindex $corners 0]
set view $build/views/eid_top_$corner.lib
write_timing_model -scene $corner -library_name eid_top_$corner -cell_name eid_top $view

# Clock tree arcs of a clock pin in a Liberty text: {side,edge value}
proc clock_tree_arcs {text pin} {
    set pin_pattern [string map [list PIN $pin] {pin\("PIN"\) \{(.*?)\n    \}}]
    if {![regexp $pin_pattern $text -> body]} {
        error "no pin $pin in the view"
    }
    set arcs {}
    foreach side {min max} {
        set arc_pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);}]
        if {![regexp $arc_pattern $body -> rise fall]} {
            error "no ${side}_clock_tree_path at $pin"
        }
        dict set arcs $side,rise $rise
        dict set arcs $side,fall $fall
    }
    return $arcs
}

# Delay (ps) from each input port to its first load, by edge and side: {port,edge,side value}
proc port_to_load {} {
    sta::worst_slack_cmd max
    set delays {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set pin [sta::find_pin $name]
        set load ""
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {$other ne $pin && [$other is_load]} {
                set load $other
                break
            }
        }
        $pins finish
        if {$load eq ""} continue
        foreach edge {rise fall} {
            foreach side {min max} {
                set at_port [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
                set at_load [sta::vertex_worst_arrival_path_rf [lindex [$load vertices] 0] $edge $side]
                if {$at_port eq "NULL" || $at_load eq "NULL"} continue
                dict set delays $name,$edge,$side [sta::time_sta_ui [expr {[$at_load arrival] - [$at_port arrival]}]]
            }
        }
    }
    return $delays
}

# Port drivers
# The chip drives every input, and the slew of the SDC's driver slows the
# first stage behind a pin. The measurements below run with the SDC's
# drivers, and each driver's own delay, which the chip adds itself, is taken
# off as the change in delay from the port to its first load. Note that the
# chip sees a pin as one lumped load, so behind a long port net such as
# pclk's its driver comes out a few ps later than here.
proc driver_delays {ideal} {
    set delays {}
    dict for {key time} [port_to_load] {
        if {[dict exists $ideal $key]} {
            dict set delays $key [expr {$time - [dict get $ideal $key]}]
        }
    }
    return $delays
}
proc driver_delay {port edge side} {
    global driver_delay
    if {[dict exists $driver_delay $port,$edge,$side]} {
        return [dict get $driver_delay $port,$edge,$side]
    }
    return 0.0
}
set ideal [port_to_load]
foreach driver $port_drivers {
    sta::set_driving_cell {*}$driver
}
set driver_delay [driver_delays $ideal]
puts [format "port drivers: clk %.1f to %.1f ps, pclk %.1f to %.1f ps" \
    [driver_delay clk rise min] [driver_delay clk rise max] [driver_delay pclk rise min] [driver_delay pclk rise max]]

# Clock tree arcs
# write_timing_model ranks the sinks by their latency with the tile's own
# tree, but writes only the arrival at the winning tile clock pin, which put
# the maximum below the minimum. We write the earliest and latest register of
# both levels instead, each taken midway between its early and late arrival,
# with the tile view's own arcs added at a tile clock pin.
set source [open $::env(TILE_VIEWS)/eid_tile_$corner.lib]
set tile_arcs [clock_tree_arcs [read $source] clk]
close $source
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
    set inside {min,rise 0 min,fall 0 max,rise 0 max,fall 0}
    if {[get_property [$pin instance] ref_name] eq "eid_tile"} {
        set inside $tile_arcs
    }
    foreach edge {rise fall} {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1] {
            set time [expr {[sta::time_sta_ui [dict get $corners $corner]]
                - ([driver_delay $clock $edge min] + [driver_delay $clock $edge max]) / 2}]
            set earliest [expr {$time + [dict get $inside min,$edge]}]
            set latest [expr {$time + [dict get $inside max,$edge]}]
            if {![info exists tree($clock,min,$edge)] || $earliest < $tree($clock,min,$edge)} {
                set tree($clock,min,$edge) $earliest
            }
            if {![info exists tree($clock,max,$edge)] || $latest > $tree($clock,max,$edge)} {
                set tree($clock,max,$edge) $latest
            }
        }
    }
}

# Port arcs
# write_timing_model sets the SDC's derates aside, although the parent never
# derates a check arc, and it gives each output one launch arc from the late
# arrival, which the parent also takes for hold. We measure every input's
# setup and hold margin with the derates, from an ideal virtual twin of its
# clock, and every output's early and late launch without them.
set source [open $view]
set text [read $source]
close $source
set checks {}
set launches {}
foreach {match pin body} [regexp -all -inline {\n    pin\("([^"]*?)"\) \{(.*?)\n    \}} $text] {
    foreach {match clock type} [regexp -all -inline {related_pin : "(\w+)";\s*timing_type : (\w+);} $body] {
        if {$type eq "setup_rising" && [lsearch -exact $checks [list $pin $clock]] < 0} {
            lappend checks [list $pin $clock]
        }
        if {$type eq "rising_edge"} {
            lappend launches [list $pin $clock]
        }
    }
}

set margins {}
foreach clock {clk pclk} {
    create_clock -name model_$clock -period [get_property [get_clocks $clock] period]
}
foreach check $checks {
    lassign $check pin clock
    set port [get_ports $pin]
    foreach edge {rise fall} {
        set_input_delay -add_delay -$edge 0 -clock [get_clocks model_$clock] $port
        foreach side {max min} {
            foreach path_end [find_timing_paths -from [get_clocks model_$clock] -through $port \
                -to [get_clocks $clock] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
                set latency [sta::time_sta_ui [$path_end target_clk_delay]]
                set library [sta::time_sta_ui [$path_end margin]]
                if {$side eq "max"} {
                    set arrival [expr {$arrival - [driver_delay $pin $edge max]}]
                    set latency [expr {$latency - [driver_delay $clock rise min]}]
                    set margin [expr {$arrival - $latency + $library}]
                } else {
                    set arrival [expr {$arrival - [driver_delay $pin $edge min]}]
                    set latency [expr {$latency - [driver_delay $clock rise max]}]
                    set margin [expr {$latency - $arrival + $library}]
                }
                if {![dict exists $margins $pin,$clock,$edge,$side] || $margin > [dict get $margins $pin,$clock,$edge,$side]} {
                    dict set margins $pin,$clock,$edge,$side $margin
                }
            }
        }
        unset_input_delay -$edge -clock [get_clocks model_$clock] $port
    }
}

# The first of the paths that starts at a register is taken, which skips
# feed-throughs from an input. The outputs carry the SDC's load.
unset_timing_derate
set driver_delay [driver_delays $ideal]
set arrivals {}
foreach launch $launches {
    lassign $launch pin clock
    foreach edge {rise fall} {
        foreach side {max min} {
            foreach path_end [find_timing_paths -${edge}_to [get_ports $pin] -from [get_clocks $clock] -path_delay $side \
                -group_path_count 20 -endpoint_path_count 20] {
                if {[string first / [get_full_name [[[$path_end path] start_path] pin]]] >= 0} {
                    dict set arrivals $pin,$edge,$side [expr {[sta::time_sta_ui [$path_end data_arrival_time]]
                        - [driver_delay $clock rise $side]}]
                    break
                }
            }
        }
    }
}

# A table's value at one load, straight between its points
proc table_at {index values load} {
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 2}]
    for {set point 0} {$point < $last && $load > [lindex $index [expr {$point + 1}]]} {incr point} {}
    lassign [lrange $index $point [expr {$point + 1}]] low high
    lassign [lrange $values $point [expr {$point + 1}]] at_low at_high
    return [expr {$at_low + ($at_high - $at_low) * ($load - $low) / ($high - $low)}]
}

# Liberty edits
# A check arc gets the measured margin. A launch arc is moved to the measured
# late launch at the SDC's load, and gains an early twin moved to the early
# launch. The twin carries a condition that is never constant, because the
# Liberty reader keeps only one of two otherwise equal arcs.
proc mend_pin {pin body} {
    global margins arrivals output_load
    foreach group [regexp -all -inline {      timing\(\) \{.*?\n      \}} $body] {
        if {![regexp {related_pin : "(\w+)";\s*timing_type : (\w+);} $group -> clock type]} continue
        set mended $group
        if {$type in {setup_rising hold_rising}} {
            set side [expr {$type eq "setup_rising" ? "max" : "min"}]
            foreach edge {rise fall} {
                if {[dict exists $margins $pin,$clock,$edge,$side]} {
                    set pattern [string map [list EDGE $edge] {(EDGE_constraint\(scalar\) \{\s*values\(")[-\d.]+}]
                    regsub $pattern $mended [format {\1%.5f} [dict get $margins $pin,$clock,$edge,$side]] mended
                } else {
                    incr ::kept
                }
            }
        }
        if {$type eq "rising_edge"} {
            regexp {capacitance : ([\d.]+);} $body -> pin_load
            set early $group
            foreach edge {rise fall} {
                set pattern [string map [list EDGE $edge] {cell_EDGE\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}]
                if {![dict exists $arrivals $pin,$edge,max] || ![dict exists $arrivals $pin,$edge,min]
                    || ![regexp $pattern $group -> index values]} {
                    incr ::kept
                    continue
                }
                set written [table_at $index $values [expr {$output_load + $pin_load}]]
                foreach side {max min} {
                    set move [expr {[dict get $arrivals $pin,$edge,$side] - $written}]
                    set moved($side) [join [lmap value [split $values ,] {format %.5f [expr {$value + $move}]}] ,]
                }
                set mended [string map [list "values(\"$values\")" "values(\"$moved(max)\")"] $mended]
                set early [string map [list "values(\"$values\")" "values(\"$moved(min)\")"] $early]
            }
            set early [string map [list "timing_type : rising_edge;" "timing_type : rising_edge;\n        when : \"$clock\";"] $early]
            append mended \n$early
        }
        set body [string map [list $group $mended] $body]
    }
    return $body
}

set kept 0
set mended_text ""
set position 0
foreach {match name} [regexp -all -indices -inline {\n    pin\("([^"]*?)"\) \{.*?\n    \}} $text] {
    lassign $match first last
    append mended_text [string range $text $position [expr {$first - 1}]]
    append mended_text [mend_pin [string range $text {*}$name] [string range $text $first $last]]
    set position [expr {$last + 1}]
}
append mended_text [string range $text $position end]
set text $mended_text
puts "port arcs: [dict size $margins] check margins and [dict size $arrivals] launch times measured, $kept arcs kept as written"

foreach clock {clk pclk} {
    set written [clock_tree_arcs $text $clock]
    set pin_pattern [string map [list PIN $clock] {pin\("PIN"\) \{.*?\n    \}}]
    regexp $pin_pattern $text body
    set mended $body
    foreach side {min max} {
        set arc_pattern [string map [list SIDE $side] {(timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-\d.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-\d.]+("\);)}]
        regsub $arc_pattern $mended [format {\1%.5f\2%.5f\3} $tree($clock,$side,rise) $tree($clock,$side,fall)] mended
        foreach edge {rise fall} {
            puts [format "%s %s_clock_tree_path %s: %.1f ps, written %.1f ps" $clock $side $edge \
                $tree($clock,$side,$edge) [dict get $written $side,$edge]]
        }
    }
    set text [string map [list $body $mended] $text]
}
set target [open $view w]
puts -nonewline $target $text
close $target

# Abstract
# M1 to M7 are obstructed over the whole block, around the signal pins and
# the supply pins on M8 and M9.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/eid_top.lef
}
