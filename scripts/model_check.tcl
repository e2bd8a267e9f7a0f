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
                lassign $line tile group check corner slack start end
                set result($session,$tile,$group,$corner,$check) [list $slack $start $end]
                if {$tile ni $tiles} {
                    lappend tiles $tile
                }
            }
            close $source
        }

        puts "\nmode $mode: view and flat slack in ps, at the tile where the view gains most"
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
                        lassign $result(view,$key) view view_start view_end
                        lassign $result(flat,$key) flat flat_start flat_end
                        set difference [expr {$view - $flat}]
                        puts $report [format "%-24s %-24s view %7.1f  flat %7.1f  difference %6.1f\n    view: %s -> %s\n    flat: %s -> %s" \
                            $label $tile $view $flat $difference $view_start $view_end $flat_start $flat_end]
                        if {$worst eq "" || $difference > [lindex $worst 0]} {
                            set worst [list $difference $tile $view $flat]
                        }
                    }
                    if {$missing || [llength $tiles] != 8} {
                        puts "FAIL  $label: no path in [expr {$missing + 8 - [llength $tiles]}] of 8 tiles"
                        incr failed
                        continue
                    }
                    lassign $worst difference tile view flat
                    set line [format "%s: view %.1f, flat %.1f, difference %.1f at %s" $label $view $flat $difference $tile]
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

# Port groups
set results [open $out_dir/model_check_${session}_$mode.txt w]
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
        foreach corner {slow fast} {
            foreach side {max min} check {setup hold} {
                set paths [find_timing_paths -through $group_pins($group) -path_delay $side -scenes $corner \
                    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
                if {![llength $paths]} {
                    puts $results [list $tile $group $check $corner none]
                    continue
                }
                set path [lindex $paths 0]
                puts $results [list $tile $group $check $corner [format %.1f [sta::time_sta_ui [$path slack]]] \
                    [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
            }
        }
    }
    array unset group_pins
}
close $results
