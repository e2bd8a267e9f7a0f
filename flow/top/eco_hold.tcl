# Top hold ECO on the routed database: hold buffers on the extracted wires
# and routes for any net left without one, with the other wires kept

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/clock_figures.tcl
read_db $build/$::env(STAGE_IN).odb
prepare_design
source $::env(FLOW_DIR)/top/settings.tcl
set block [ord::get_db_block]

foreach corner $corners {
    read_spef -corner $corner $build/objects/$::env(STAGE_IN).spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
top_clock_figures $::env(STAGE_OUT)_start

# Nets without a route
# In one build the ECO's last slew pass resized a flop, took the wires off
# its clock net to route it again, and the global router left that net
# without guides, so detailed routing never saw it (sign-off read it open).
set open [unrouted_nets]
puts "Nets without a route: [llength $open] [lmap net $open {$net getName}]"

# Nets that the extraction leaves open
# In one build the first ECO round's detailed route left clock_tile0 with no
# wire to one tap's input and reported no violation, and sign-off read the
# net open. Such a net has parasitics to some of its loads only, so every
# net whose driver the timer finds partially annotated loses its wires here
# and is routed again with the nets above.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial [lindex [regexp -inline {partially unannotated drivers\.\n(.*)} $annotation] 1]
foreach line [split $partial "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set net [get_nets -of_objects [get_pins $driver]]
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} {
        error "partially annotated net of $driver not found with its wires"
    }
    odb::dbWire_destroy [$db_net getWire]
    lappend open $db_net
    puts "Hold ECO: [$db_net getName] partly open after extraction, routed again"
}

# Drivers of the pins whose slew on the extracted wires exceeds the share of
# their limit
proc slow_drivers {share} {
    set drivers [dict create]
    set limit [sta::max_slew_check_limit]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "output"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $share * $limit} continue
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL"} {
            dict set drivers [$inst getName] $inst
        }
    }
    return [dict values $drivers]
}

# Next drive strength of the same family and threshold voltage
proc stronger_master {master} {
    if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> family drive finger vt]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$candidate getName] -> other other_drive other_finger other_vt]} continue
            if {$other ne $family || $other_vt ne $vt || $other_drive <= $drive} continue
            if {$best eq "" || $other_drive < $best_drive} {
                set best $candidate
                set best_drive $other_drive
            }
        }
    }
    return $best
}

# Hold misses on the extracted wires
# The ECO repairs hold before its last slew pass and its routing of every
# signal again, which took 13.8 ps from an SRAM input in one build (a 10 ps
# margin ended at -3.8 ps at FF). Here only the new buffers' nets and the
# local nets around them are routed again, so the margin covers little more
# than their own wires.
set eco_hold_margin 5
set misses 0
foreach corner $corners {
    if {[worst_slack -min -corner $corner] < $eco_hold_margin} {
        incr misses
    }
}

# Slew on the extracted wires
# In one clean build the ECO's last global route sent the test_mode nets to
# tiles 5 to 7 the long way, and the buffer driving them read 329.7 ps
# against 320 ps, which the ECO's estimate had not shown. Slew within 5% of
# the limit is repaired here, the last edit of the layout.
set eco_slew_margin 5
set slew_ratio [sta::max_slew_check_slack_limit]
set slew_tight [expr {$slew_ratio < $eco_slew_margin / 100.0}]
puts [format "Hold ECO: worst slew slack %.1f%% of its limit" [expr {100 * $slew_ratio}]]

puts "Hold ECO: [llength $open] nets without a route, $misses corners under the $eco_hold_margin ps margin"
if {![llength $open] && !$misses && !$slew_tight} {
    write_db $build/$::env(STAGE_OUT).odb
    exit
}

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# The resizer sizes on wire load models here, where the long test_mode route
# did not show, so the drivers of the pins that the extracted wires put within
# the margin take the next drive strength of their family directly. They are
# free to move, because a stronger cell can be wider.
if {$slew_tight} {
    repair_design -slew_margin $eco_slew_margin -cap_margin 0
    foreach inst [slow_drivers [expr {1.0 - $eco_slew_margin / 100.0}]] {
        set master [stronger_master [$inst getMaster]]
        if {$master eq ""} continue
        puts "Hold ECO: [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
        $inst swapMaster $master
        $inst setPlacementStatus PLACED
    }
}
repair_hold -hold_margin $eco_hold_margin -setup_margin 5 -skip_gate_cloning

# New and resized cells and the nets they touch
# A resized cell may grow, so it is free to move in placement.
set touched [dict create]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq [[$inst getMaster] getName]} continue
        $inst setPlacementStatus PLACED
        incr resized
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect
puts "Hold ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $resized resized"

# Local nets over the new cells
# With their wires kept and no guides, the router could not move them off
# the new cells' pins, and the violations on M1 to M4 grew from 7 to 239 over
# 33 iterations. A signal net whose pins span at most 30 um and whose pin
# box comes within 1 um of a new cell is routed again.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {1 * $dbu}]
set boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                       [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set nearby 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
    set pins [$net getTermBBox]
    if {[$pins dx] + [$pins dy] > 30 * $dbu} continue
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$pins xMin] <= $x1 && [$pins xMax] >= $x0 && [$pins yMin] <= $y1 && [$pins yMax] >= $y0} {
            dict set touched [$net getName] $net
            incr nearby
            break
        }
    }
}
puts "Hold ECO: $nearby local nets near the new cells routed again"

# The incremental router never took up the open clock net, not even after
# one of its pins was taken off and put back, so every net is routed
# globally again, as in the ECO, and only the nets without wires keep the
# new guides.
foreach net $open {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -congestion_report_file $build/reports/congestion_$::env(STAGE_OUT).rpt -resistance_aware

# Kept clock nets drop their guides and clock rules, so that the router
# leaves their wires alone, as in the ECO. Kept signal nets keep their new
# guides, so that the router can move them where a new cell's pins need the
# room: without guides, a net passing over a hold buffer's pin on M1 stayed
# shorted to it, and the violations grew again after the 10th iteration.
# Detailed routing follows in a session of its own (hold_route.tcl).
keep_clock_wires
write_db $build/$::env(STAGE_OUT).odb
