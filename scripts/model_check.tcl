# The tile's Liberty views against flat timing: worst setup and hold slack through each tile port group, SS and FF, both modes
# Seen to fail: with the slow view read as the fast one (TILE_VIEW_FAST=build/eid_tile/views/eid_tile_slow.lib), hold of the bus and result chain at FF 143 to 152 ps optimistic.

# Largest gain in slack that a view may show over flat timing (ps)
set limit 5.0
set out_dir build/own_checks
if {[info exists ::env(MODEL_CHECK_DIR)]} {
    set out_dir $::env(MODEL_CHECK_DIR)
}
file mkdir $out_dir

# Comparison
# Each mode and model gets a session of its own, because the SDC can't be
# read twice and a cell can't be both the tile's netlist and its view.
if {![info exists ::env(MODEL_SESSION)]} {
    set modes {func shift}
    if {[info exists ::env(MODES)]} {
        set modes $::env(MODES)
    }
    set failed 0
    set report [open $out_dir/model_check.rpt w]
    foreach mode $modes {
        set tiles {}
        array unset reference
        foreach session {flat view} {
            set ::env(MODE) $mode
            set ::env(MODEL_SESSION) $session
            set log $out_dir/model_check_${session}_$mode.log
            set slacks $out_dir/model_check_${session}_$mode.txt
            file delete $slacks
            if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] >& $log}]
                || ![file readable $slacks]} {
                puts "FAIL  $session/$mode: the session stopped, see $log"
                incr failed
                continue
            }
            set source [open $slacks]
            foreach line [split [string trim [read $source]] \n] {
                if {[lindex $line 0] eq "reference"} {
                    lassign $line - clock corner pin early late
                    set reference($session,$clock,$corner) [list $pin $early $late]
                    continue
                }
                lassign $line tile group check corner slack start end correction
                set result($session,$tile,$group,$corner,$check) [list $slack $start $end $correction]
                if {$tile ni $tiles} {
                    lappend tiles $tile
                }
            }
            close $source
        }

        puts "\nmode $mode: port references, early and late clock arrival in ps"
        foreach clock {clk pclk} {
            foreach corner {slow fast} {
                foreach session {flat view} {
                    if {![info exists reference($session,$clock,$corner)]} {
                        puts "FAIL  reference: none for $clock/$corner in the $session session"
                        incr failed
                        continue
                    }
                    lassign $reference($session,$clock,$corner) pin early late
                    puts [format "  %-5s %-5s %-5s %7.2f %7.2f  %s" $clock $corner $session $early $late $pin]
                }
            }
        }

        puts "\nmode $mode: view and flat slack in ps, at the tile where the view gains most"
        puts "(paths from or to a top port without their port reference's arrival)"
        foreach group {bus result south scan} {
            if {$group eq "scan" && $mode ne "shift"} continue
            foreach corner {slow fast} {
                foreach check {setup hold} {
                    set label $group/$corner/$mode/$check
                    set worst ""
                    set missing 0
                    foreach tile $tiles {
                        set key $tile,$group,$corner,$check
                        if {![info exists result(view,$key)] || ![info exists result(flat,$key)]
                            || [lindex $result(view,$key) 0] eq "none" || [lindex $result(flat,$key) 0] eq "none"} {
                            incr missing
                            continue
                        }
                        lassign $result(view,$key) view view_start view_end view_correction
                        lassign $result(flat,$key) flat flat_start flat_end flat_correction
                        set difference [expr {$view - $flat}]
                        set notes {}
                        foreach correction [list $view_correction $flat_correction] {
                            if {$correction != 0} {
                                lappend notes [format ", port reference taken out (%+.2f)" $correction]
                            } else {
                                lappend notes ""
                            }
                        }
                        puts $report [format "%-24s %-24s view %7.1f  flat %7.1f  difference %6.1f\n    view: %s -> %s%s\n    flat: %s -> %s%s" \
                            $label $tile $view $flat $difference $view_start $view_end [lindex $notes 0] \
                            $flat_start $flat_end [lindex $notes 1]]
                        set corrected [expr {$view_correction != 0 || $flat_correction != 0}]
                        if {$worst eq "" || $difference > [lindex $worst 0]} {
                            set worst [list $difference $tile $view $flat $corrected]
                        }
                    }
                    if {$missing || [llength $tiles] != 8} {
                        puts "FAIL  $label: no path in [expr {$missing + 8 - [llength $tiles]}] of 8 tiles"
                        incr failed
                        continue
                    }
                    lassign $worst difference tile view flat corrected
                    set line [format "%s: view %.1f, flat %.1f, difference %.1f at %s" $label $view $flat $difference $tile]
                    if {$corrected} {
                        append line ", port path"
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
    }
    close $report

    puts "\nevery tile and its worst paths: $out_dir/model_check.rpt"
    if {$failed} {
        puts "model check: FAIL ($failed)"
        exit 1
    }
    puts "model check: PASS"
    exit 0
}

# Design
set session $::env(MODEL_SESSION)
if {$session eq "flat"} {
    source scripts/flat_design.tcl
} else {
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

    # Cell Liberty as in the flat session, whose copies of the SEQ views carry
    # the mended ICG arc
    set platform $::env(FLOW_HOME)/platforms/asap7
    define_corners slow fast
    foreach corner {slow fast} process {SS FF} {
        foreach vt {L R SL} {
            foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
                lassign [split $family _] name date
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${process}_nldm_${date}.lib.gz
            }
            read_liberty -corner $corner [input_file SEQ_${vt}VT_$process build/own_checks/liberty/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib]
        }
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
        read_liberty -corner $corner [input_file TILE_VIEW_[string toupper $corner] build/eid_tile/views/eid_tile_$corner.lib]
    }

    # Top netlist with the tile as a cell
    read_verilog [input_file TOP_NETLIST build/signoff/eid_top/layout/final.v]
    link_design eid_top
    set tiles {}
    foreach instance [get_cells *] {
        if {[get_property $instance ref_name] eq "eid_tile"} {
            lappend tiles [get_full_name $instance]
        }
    }
    if {[llength $tiles] != 8} {
        puts "FAIL  netlist: [llength $tiles] instances of eid_tile in eid_top, 8 expected"
        exit 1
    }

    # Parasitics
    # The clock tree's dummy loads drive nothing and carry no parasitics, so
    # only drivers with a load count.
    foreach corner {slow fast} signoff_name {SS FF} {
        read_spef -corner $corner [input_file TOP_SPEF_[string toupper $corner] build/signoff/eid_top/parasitics/$signoff_name.spef]
        sta::redirect_string_begin
        report_parasitic_annotation -name $corner -report_unannotated
        set annotation [sta::redirect_string_end]
        if {![regexp {Found \d+ unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
            -> names partial]} {
            puts "FAIL  parasitics: no annotation report for $corner"
            exit 1
        }
        set bare 0
        foreach name $names {
            set driver [sta::find_pin $name]
            if {$driver eq "NULL"} {
                incr bare
                continue
            }
            set connected [$driver connected_pin_iterator]
            while {[$connected has_next]} {
                set pin [$connected next]
                if {$pin ne $driver && [$pin is_load]} {
                    incr bare
                    break
                }
            }
            $connected finish
        }
        if {$bare + $partial > 0} {
            puts "FAIL  parasitics: $bare loaded drivers without parasitics and $partial with some loads missing at $corner"
            exit 1
        }
        puts "parasitics: every loaded driver annotated at $corner"
    }

    # Constraints, with the clocks as the flat session takes them
    set mode $::env(MODE)
    set clocks propagated
    if {[info exists ::env(CLOCKS)]} {
        set clocks $::env(CLOCKS)
    }
    if {$clocks eq "propagated"} {
        set ::clock_tree_built 1
    }
    read_sdc constraints/eid_top.sdc
    if {$clocks eq "propagated"} {
        foreach clock [all_clocks] {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# Port references
# The port budgets count from the register that at_mean_arrival picks, which
# is a different register in each session. Paths from or to a top port are
# therefore compared with that register's clock arrival taken out of their
# slack. Both input and output delays take the register's late arrival for
# setup and its early one for hold, so the correction is added for an input
# and subtracted for an output at setup, and the other way round at hold.
set results [open $out_dir/model_check_${session}_$mode.txt w]
sta::worst_slack_cmd max
foreach clock {clk pclk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
        puts "FAIL  reference: [llength $chosen] registers chosen for $clock"
        exit 1
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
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
        set reference($clock,$corner,min) [sta::time_sta_ui [dict get $arrivals(min) $key]]
        set reference($clock,$corner,max) [sta::time_sta_ui [dict get $arrivals(max) $key]]
        set line [list reference $clock $corner [get_full_name $pin] \
            [format %.2f $reference($clock,$corner,min)] [format %.2f $reference($clock,$corner,max)]]
        puts $results $line
        puts $line
    }
}

proc port_correction {path check corner} {
    global reference
    set correction 0.0
    set start [[[$path path] start_path] pin]
    if {[string first / [get_full_name $start]] < 0 && ![$path is_path_delay]} {
        set clock [get_property $path startpoint_clock]
        if {$clock ne ""} {
            set name [get_name $clock]
            if {$check eq "setup"} {
                set correction [expr {$correction + $reference($name,$corner,max)}]
            } else {
                set correction [expr {$correction - $reference($name,$corner,min)}]
            }
        }
    }
    if {[$path is_output_delay]} {
        set name [get_name [get_property $path endpoint_clock]]
        if {$check eq "setup"} {
            set correction [expr {$correction - $reference($name,$corner,max)}]
        } else {
            set correction [expr {$correction + $reference($name,$corner,min)}]
        }
    }
    return $correction
}

# A search frees the paths of the one before, so each path is read at once
proc worst_paths {count args} {
    return [find_timing_paths {*}$args -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
}

proc path_line {path check corner} {
    set slack [sta::time_sta_ui [$path slack]]
    set correction [port_correction $path $check $corner]
    return [list [expr {$slack + $correction}] $slack [get_full_name [[[$path path] start_path] pin]] \
        [get_full_name [$path pin]] $correction]
}

# Port groups
# A group whose pins reach top ports gets one search for each kind of start
# (register or port) and end, because the corrections differ between the
# kinds. Each output port is one endpoint, so the first path to any other end
# comes within one more than the number of output ports.
set input_names {}
foreach port [all_inputs -no_clocks] {
    lappend input_names [get_full_name $port]
}
set output_names {}
foreach port [all_outputs] {
    lappend output_names [get_full_name $port]
}
set register_pins [all_registers -clock_pins]
foreach tile [lsort -dictionary $tiles] {
    foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $tile]]] {
        set port [get_property $pin name]
        switch -regexp -- $port {
            {^clk$} continue
            {^bus_} {lappend group_pins(bus) $pin}
            {^res_} {lappend group_pins(result) $pin}
            {^(scan_|test_mode)} {lappend group_pins(scan) $pin}
            default {lappend group_pins(south) $pin}
        }
    }
    foreach group {bus result south scan} {
        if {$group eq "scan" && $mode ne "shift"} continue
        set pins $group_pins($group)

        # Top ports the group's pins reach
        set in_ports {}
        foreach object [get_fanin -to $pins -startpoints_only -flat] {
            set name [get_full_name $object]
            if {$name in $input_names && $name ni $in_ports} {
                lappend in_ports $name
            }
        }
        set out_ports {}
        foreach object [get_fanout -from $pins -endpoints_only -flat] {
            set name [get_full_name $object]
            if {$name in $output_names && $name ni $out_ports} {
                lappend out_ports $name
            }
        }
        set starts {{}}
        if {[llength $in_ports]} {
            set starts [list [list -from $register_pins] [list -from [get_ports $in_ports]]]
        }
        set count [expr {[llength $out_ports] + 1}]

        foreach corner {slow fast} {
            foreach side {max min} check {setup hold} {
                set paths [worst_paths 1 -through $pins -path_delay $side -scenes $corner]
                if {![llength $paths]} {
                    puts $results [list $tile $group $check $corner none]
                    continue
                }
                set worst [path_line [lindex $paths 0] $check $corner]
                if {[llength $in_ports] || [llength $out_ports]} {
                    set candidates {}
                    foreach from $starts {
                        foreach path [worst_paths $count {*}$from -through $pins -path_delay $side -scenes $corner] {
                            if {[get_full_name [$path pin]] ni $out_ports} {
                                lappend candidates [path_line $path $check $corner]
                                break
                            }
                        }
                        if {[llength $out_ports]} {
                            foreach path [worst_paths 1 {*}$from -through $pins -to [get_ports $out_ports] \
                                -path_delay $side -scenes $corner] {
                                lappend candidates [path_line $path $check $corner]
                            }
                        }
                    }

                    # The kinds together must hold the group's worst path
                    set least [lindex [lsort -real -index 1 $candidates] 0 1]
                    if {$least eq "" || abs($least - [lindex $worst 1]) > 0.01} {
                        puts "FAIL  paths: $tile $group $check $corner, worst [lindex $worst 1] ps but '$least' ps over the start and end kinds"
                        flush stdout
                        exit 1
                    }
                    set worst [lindex [lsort -real -index 0 $candidates] 0]
                }
                lassign $worst slack - start end correction
                puts $results [list $tile $group $check $corner [format %.1f $slack] $start $end [format %.2f $correction]]
            }
        }
    }
    array unset group_pins
}
close $results
