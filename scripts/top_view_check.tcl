# The top's Liberty views against the top's own timing: worst setup and hold slack per top port group, SS and FF, both modes, and the clock tree arcs
# Seen to fail: with the slow view read as the fast one (TOP_VIEW_FAST=build/eid_top/views/eid_top_slow.lib), hold at the bus and result outputs at FF 254 to 281 ps optimistic.

# Largest gain in slack or insertion delay that a view may show over flat timing (ps)
set limit 5.0
set out_dir build/own_checks
if {[info exists ::env(TOP_VIEW_CHECK_DIR)]} {
    set out_dir $::env(TOP_VIEW_CHECK_DIR)
}
file mkdir $out_dir

# Port groups and the clock that their budgets count from
set port_groups {
    stream    clk  {cs_valid cs_sof cs_event[*] cs_data[*] cs_ready}
    seeds     clk  {seed_valid seed_data[*] seed_ready}
    results   clk  {res_valid res_data[*]}
    bus_in    clk  {bus_in_valid bus_in_data[*]}
    bus_out   clk  {bus_out_valid bus_out_data[*]}
    apb       pclk {apb_*}
    scan      clk  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    scan_pclk pclk {scan_in[8] scan_out[8]}
    test      clk  {scan_en test_mode}
}
set shift_groups {scan scan_pclk test}

# Comparison
# Each mode and session runs in a process of its own, because the SDC can't
# be read twice. The flat session comes first and writes the mended SEQ
# Liberty that the tile view session reads.
if {![info exists ::env(TOP_VIEW_SESSION)]} {
    set modes {func shift}
    if {[info exists ::env(MODES)]} {
        set modes $::env(MODES)
    }
    # The budgets count from a reference register, whose late arrival
    # OpenSTA takes for setup and its early one for hold, at inputs and
    # outputs alike. The view session has no such register, so each
    # session's slack is moved to the flat session's reference arrival.
    proc shifted {session group clock direction check corner slack} {
        global reference
        if {$session eq "flat" || $slack eq "none"} {
            return $slack
        }
        foreach name {flat session} key [list flat $session] {
            set early($name) 0.0
            set late($name) 0.0
            if {[info exists reference($key,$clock,$corner)]} {
                lassign $reference($key,$clock,$corner) early($name) late($name)
            }
        }
        set early_move [expr {$early(flat) - $early(session)}]
        set late_move [expr {$late(flat) - $late(session)}]
        switch $direction,$check {
            in,setup {return [expr {$slack - $late_move}]}
            in,hold {return [expr {$slack + $early_move}]}
            out,setup {return [expr {$slack + $late_move}]}
            out,hold {return [expr {$slack - $early_move}]}
        }
    }

    set sessions {flat tiles view}
    set failed 0
    set report [open $out_dir/top_view_check.rpt w]
    foreach mode $modes {
        array unset result
        array unset reference
        array unset insertion
        foreach session $sessions {
            set ::env(MODE) $mode
            set ::env(TOP_VIEW_SESSION) $session
            set log $out_dir/top_view_check_${session}_$mode.log
            set lines $out_dir/top_view_check_${session}_$mode.txt
            file delete $lines
            if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] >& $log}]
                || ![file readable $lines]} {
                puts "FAIL  $session/$mode: the session stopped, see $log"
                incr failed
                continue
            }
            set source [open $lines]
            foreach line [split [string trim [read $source]] \n] {
                set kind [lindex $line 0]
                set fields [lrange $line 1 end]
                switch $kind {
                    path {
                        lassign $fields group direction check corner slack start end
                        set result($session,$group,$direction,$corner,$check) [list $slack $start $end]
                    }
                    reference {
                        lassign $fields clock corner early late pin
                        set reference($session,$clock,$corner) [list $early $late $pin]
                    }
                    insertion {
                        lassign $fields clock corner edge earliest latest
                        set insertion($session,$clock,$corner,$edge) [list $earliest $latest]
                    }
                }
            }
            close $source
        }

        puts "\nmode $mode: worst slack in ps through the top view, the top with tile views and flat"
        puts $report "mode $mode"
        foreach {clock corner} {clk slow clk fast pclk slow pclk fast} {
            foreach session $sessions {
                if {[info exists reference($session,$clock,$corner)]} {
                    lassign $reference($session,$clock,$corner) early late pin
                    puts $report [format "reference %-5s %-5s %-5s early %7.1f  late %7.1f  %s" \
                        $session $clock $corner $early $late $pin]
                }
            }
        }
        foreach {group clock patterns} $port_groups {
            if {$group in $shift_groups && $mode ne "shift"} continue
            foreach corner {slow fast} {
                foreach check {setup hold} {
                    set label $group/$corner/$mode/$check
                    set worst [dict create]
                    set missing {}
                    foreach session $sessions {
                        foreach direction {in out} {
                            set key $session,$group,$direction,$corner,$check
                            if {![info exists result($key)]} continue
                            lassign $result($key) slack start end
                            set slack [shifted $session $group $clock $direction $check $corner $slack]
                            if {$slack eq "none"} continue
                            puts $report [format "%-28s %-5s %-3s %7.1f  %s -> %s" $label $session $direction $slack $start $end]
                            if {![dict exists $worst $session] || $slack < [dict get $worst $session]} {
                                dict set worst $session $slack
                            }
                        }
                        if {![dict exists $worst $session]} {
                            lappend missing $session
                        }
                    }
                    if {"view" in $missing || "flat" in $missing} {
                        if {[llength $missing] == [llength $sessions]} {
                            puts "FAIL  $label: no path in any session"
                        } else {
                            puts "FAIL  $label: no path in [join $missing {, }]"
                        }
                        incr failed
                        continue
                    }
                    set view [dict get $worst view]
                    set flat [dict get $worst flat]
                    set difference [expr {$view - $flat}]
                    set line [format "%s: view %.1f, flat %.1f, difference %.1f" $label $view $flat $difference]
                    if {[dict exists $worst tiles]} {
                        append line [format " (tile views %.1f)" [dict get $worst tiles]]
                    }
                    if {$difference > $limit} {
                        puts "FAIL  $line"
                        incr failed
                    } else {
                        puts "PASS  $line"
                    }
                }
            }
        }

        # Clock tree arcs against the earliest and latest register
        puts "\nmode $mode: clock tree arcs of the top view against the registers of both levels, ps"
        foreach clock {clk pclk} {
            foreach corner {slow fast} {
                foreach edge {rise fall} {
                    set key $clock,$corner,$edge
                    if {![info exists insertion(view,$key)] || ![info exists insertion(flat,$key)]} {
                        puts "FAIL  insertion/$clock/$corner/$mode/$edge: not measured"
                        incr failed
                        continue
                    }
                    lassign $insertion(view,$key) view_min view_max
                    lassign $insertion(flat,$key) flat_min flat_max
                    foreach side {min max} gain [list [expr {$view_min - $flat_min}] [expr {$flat_max - $view_max}]] {
                        set line [format "insertion/%s/%s/%s/%s/%s: view %.1f, registers %.1f, gain %.1f" \
                            $clock $corner $mode $edge $side [set view_$side] [set flat_$side] $gain]
                        if {$gain > $limit} {
                            puts "FAIL  $line"
                            incr failed
                        } else {
                            puts "PASS  $line"
                        }
                    }
                }
            }
        }
    }
    close $report

    puts "\nevery group's worst paths and the reference registers: $out_dir/top_view_check.rpt"
    if {$failed} {
        puts "top view check: FAIL ($failed)"
        exit 1
    }
    puts "top view check: PASS"
    exit 0
}

# An input file from the environment, or its default; a missing file fails
proc input_file {name default} {
    set path $default
    if {[info exists ::env($name)]} {
        set path $::env($name)
    }
    if {![file readable $path]} {
        puts "FAIL  input: $name ($path) does not exist"
        exit 1
    }
    puts "input $name = $path"
    return $path
}

# Cell Liberty of both corners, with the SEQ views from the flat session
proc read_cells {seq_dir} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach corner {slow fast} process {SS FF} {
        foreach vt {L R SL} {
            foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
                lassign [split $family _] name date
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${process}_nldm_${date}.lib.gz
            }
            if {$seq_dir ne ""} {
                set name asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
                read_liberty -corner $corner [input_file SEQ_${vt}VT_$process $seq_dir/$name]
            }
        }
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    }
}

# Constraints, with propagated clocks as in the flat session
proc read_constraints {} {
    global mode
    set ::clock_tree_built 1
    read_sdc constraints/eid_top.sdc
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# Design
set session $::env(TOP_VIEW_SESSION)
set mode $::env(MODE)
switch $session {
    flat {
        set ::env(CLOCKS) propagated
        source scripts/flat_design.tcl
    }
    tiles {
        define_corners slow fast
        read_cells build/own_checks/liberty
        foreach corner {slow fast} {
            read_liberty -corner $corner [input_file TILE_VIEW_[string toupper $corner] build/eid_tile/views/eid_tile_$corner.lib]
        }
        read_verilog [input_file TOP_NETLIST build/signoff/eid_top/layout/final.v]
        link_design eid_top
        foreach corner {slow fast} signoff_name {SS FF} {
            read_spef -corner $corner [input_file TOP_SPEF_[string toupper $corner] build/signoff/eid_top/parasitics/$signoff_name.spef]
        }
        read_constraints
    }
    view {
        define_corners slow fast
        read_cells ""
        foreach corner {slow fast} {
            set view_file($corner) [input_file TOP_VIEW_[string toupper $corner] build/eid_top/views/eid_top_$corner.lib]
            read_liberty -corner $corner $view_file($corner)
        }

        # One instance of the view under a module with the same ports
        set cell [lindex [get_lib_cells */eid_top] 0]
        set names {}
        set declarations {}
        set connections {}
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            set name [get_name $port]
            set range ""
            regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
            lappend declarations "  [get_property $port direction] $range $name;"
            lappend names $name
            lappend connections "    .$name\($name\)"
        }
        $ports finish
        set wrapper $out_dir/top_view_wrapper.v
        set target [open $wrapper w]
        puts $target "module eid_top_wrapper ([join $names {, }]);"
        puts $target [join $declarations \n]
        puts $target "  eid_top block (\n[join $connections ,\n]\n  );\nendmodule"
        close $target
        read_verilog $wrapper
        link_design eid_top_wrapper
        read_constraints
    }
    default {
        puts "FAIL  session: $session is not flat, tiles or view"
        exit 1
    }
}
sta::set_report_path_format full_clock_expanded
set paths_file $out_dir/top_view_check_${session}_$mode.paths
set results [open $out_dir/top_view_check_${session}_$mode.txt w]

# Reference registers of the port budgets
# A clock without one (the view session has no register) counts from its
# port edge, so both arrivals are 0.
sta::worst_slack_cmd max
foreach name [array names ::clock_arrival::chosen] {
    set clock [lindex [split $name ,] 0]
    set pin $::clock_arrival::chosen($name)
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set arrivals($side) [::clock_arrival::edges $vertex rise $side]
    }
    foreach corner {slow fast} {
        set key [list $clock $corner rise]
        if {![dict exists $arrivals(min) $key] || ![dict exists $arrivals(max) $key]} {
            puts "FAIL  reference: no $corner arrival at [get_full_name $pin]"
            exit 1
        }
        puts $results [list reference $clock $corner [format %.2f [sta::time_sta_ui [dict get $arrivals(min) $key]]] \
            [format %.2f [sta::time_sta_ui [dict get $arrivals(max) $key]]] [get_full_name $pin]]
    }
}

# Insertion delay
# Registers take the midway latency of the port budgets. The view adds its
# clock tree arcs to the midway arrival at its clock pin.
if {$session eq "flat"} {
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge 1] {
                dict for {corner time} $corners {
                    set key $clock,$corner,$edge
                    if {![info exists earliest($key)] || $time < $earliest($key)} {
                        set earliest($key) $time
                    }
                    if {![info exists latest($key)] || $time > $latest($key)} {
                        set latest($key) $time
                    }
                }
            }
        }
    }
    foreach key [array names earliest] {
        puts $results [list insertion {*}[split $key ,] [format %.2f [sta::time_sta_ui $earliest($key)]] \
            [format %.2f [sta::time_sta_ui $latest($key)]]]
    }
}
if {$session eq "view"} {
    foreach corner {slow fast} {
        set source [open $view_file($corner)]
        set text [read $source]
        close $source
        foreach clock {clk pclk} {
            set pin_pattern [string map [list CLOCK $clock] {pin\("CLOCK"\) \{(.*?)\n    \}}]
            if {![regexp $pin_pattern $text -> body]} {
                puts "FAIL  insertion: no pin $clock in $view_file($corner)"
                exit 1
            }
            foreach side {min max} {
                set arc_pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);}]
                if {![regexp $arc_pattern $body -> tree($side,rise) tree($side,fall)]} {
                    puts "FAIL  insertion: no ${side}_clock_tree_path at $clock in $view_file($corner)"
                    exit 1
                }
            }
            set vertex [lindex [[get_pins block/$clock] vertices] 0]
            foreach edge {rise fall} {
                set arrival [::clock_arrival::at_vertex $vertex $edge 1]
                if {![dict exists $arrival $clock $corner]} {
                    puts "FAIL  insertion: no $corner arrival at block/$clock"
                    exit 1
                }
                set time [sta::time_sta_ui [dict get $arrival $clock $corner]]
                puts $results [list insertion $clock $corner $edge [format %.2f [expr {$time + $tree(min,$edge)}]] \
                    [format %.2f [expr {$time + $tree(max,$edge)}]]]
            }
        }
    }
}

# Port groups
# The test pins are constants in both modes. They are timed last, freed as
# the flow frees them, with the shift period as their setup bound.
foreach {group clock patterns} $port_groups {
    if {$group in $shift_groups && $mode ne "shift"} continue
    if {$group eq "test"} {
        unset_case_analysis [get_ports $patterns]
        set_max_delay 10000 -from [get_ports $patterns]
    }
    set group_ports(in) {}
    set group_ports(out) {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend group_ports(in) $port
        } else {
            lappend group_ports(out) $port
        }
    }
    foreach direction {in out} {
        if {![llength $group_ports($direction)]} continue
        set ends [expr {$direction eq "in" ? "-from" : "-to"}]
        foreach corner {slow fast} {
            foreach side {max min} check {setup hold} {
                set path_ends [find_timing_paths $ends $group_ports($direction) -path_delay $side -scenes $corner \
                    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
                if {![llength $path_ends]} {
                    puts $results [list path $group $direction $check $corner none]
                    continue
                }
                set path_end [lindex $path_ends 0]
                puts $results [list path $group $direction $check $corner [format %.2f [sta::time_sta_ui [$path_end slack]]] \
                    [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
                sta::redirect_file_append_begin $paths_file
                sta::report_line "\n$group $direction $check $corner"
                sta::report_path_end $path_end
                sta::redirect_file_end
            }
        }
    }
}
close $results
