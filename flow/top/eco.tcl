# Top ECO on the routed database: slew, capacitance and timing on the
# extracted wires, then routing again with the clock left in place. The
# Makefile runs it twice, and the second round mends what the first one's
# routes missed.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/clock_figures.tcl
source $::env(FLOW_DIR)/top/clock_balance.tcl
read_db $build/$::env(STAGE_IN).odb
prepare_design
source $::env(FLOW_DIR)/top/settings.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Extracted parasitics
# They come from a session of their own (extract.tcl) and are read for
# each corner before the constraints, so that the port budgets count from
# the extracted tree, as sign-off does.
foreach corner $corners {
    read_spef -corner $corner $build/objects/$::env(STAGE_IN).spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
top_clock_figures $::env(STAGE_OUT)_start

# Clock tree cells, from the port down
set cells {}
set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
set seen [dict create]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        lappend cells $inst
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}

# Clock pins over 60 ps, by the tree cell that drives them
# Sign-off counts the registers' and SRAMs' clock pins, not the tree's own
# inputs, which may be slower, nor the tiles' pins.
set clock_pin_slew 60
set slow_loads [dict create]
foreach inst $cells {
    foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[dict exists $seen [$load getName]] || [[$load getMaster] getName] eq "eid_tile"} continue
            set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$slew > $clock_pin_slew} {
                dict lappend slow_loads [$inst getName] [list $iterm $slew]
            }
        }
    }
}

# Tile clock pins on the extracted wires
# The lag buffers ahead of the tile leaves are chosen at global route on its
# own parasitic estimate. Once extracted, the tiles that had them came out the
# latest (340 ps against 316 ps in one build). Each pin is measured here
# without its lags, and a pin gets only as many lags as keep it at or below
# the latest bare pin. A lag is about 26 ps on the extracted wires, so
# rounding up would put it further from its neighbours than it was.
set tile_lags [dict create]
set tile_lag_changes 0
set lag_delays {}
foreach tile [tile_instances] {
    regexp {g_tile\\?\[(\d+)\\?\]} [$tile getName] -> index
    set leaf [$block findInst clock_tile_${index}_buffer]
    set lags {}
    set net [[$leaf findITerm A] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clock_tile_${index}_lag_* [[$driver getInst] getName]]} {
        lappend lags [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set chain 0.0
    if {[llength $lags]} {
        set chain [expr {[pin_arrival $leaf A] - [pin_arrival [lindex $lags end] A]}]
        lappend lag_delays [expr {$chain / [llength $lags]}]
    }
    dict set tile_lags $index [list $leaf $lags [expr {[pin_arrival $tile clk] - $chain}]]
}
# The delay lines' buffers are the lag buffers' cell, so their step on the
# extracted wires stands in where no tile has lags. The branch moves took a
# fixed 19 ps before, and one build's branch moved 54 ps for two buffers.
set line_step [line_step]
puts [format "Delay line step %.1f ps at SS" $line_step]
set lag_delay $line_step
if {[llength $lag_delays]} {
    set lag_delay [expr {[tcl::mathop::+ {*}$lag_delays] / [llength $lag_delays]}]
}
set latest_bare [tcl::mathfunc::max {*}[lmap {index entry} $tile_lags {lindex $entry 2}]]
dict for {index entry} $tile_lags {
    lassign $entry leaf lags bare
    set count [expr {int(($latest_bare - $bare) / $lag_delay)}]
    dict set tile_lags $index [list $leaf $lags $bare $count]
    puts [format "Tile %d clock pin %.1f ps without its %d lag buffers, %d wanted" $index $bare [llength $lags] $count]
    if {$count != [llength $lags]} {
        incr tile_lag_changes
    }
}

# Branches and their taps on the extracted wires
set moves [branch_moves $line_step]
set taps [tap_moves $line_step $moves]

# Nothing to mend
# Setup, hold, slew and load are judged with no margin, as sign-off judges
# them.
set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [dict size $slow_loads] $tile_lag_changes [expr {[llength $moves] / 2}] [llength $taps]]
foreach corner $corners {
    lappend misses [expr {[worst_slack -min -corner $corner] < 0}]
}
lappend misses [expr {[worst_slack -max -corner slow] < 0}]
puts "ECO misses (slew, load, clock drivers, tile lags, branches, taps, hold by corner, setup): $misses"
if {[tcl::mathop::+ {*}$misses] == 0} {
    write_db $build/$::env(STAGE_OUT).odb
    exit
}

# Pins of each net, to find the nets that the repairs rewire
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Cells and nets as routed
# The cells are locked, so that detailed placement moves only what the
# repair adds or resizes.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set pins_before [net_pins]

# Clock nets over the slew limit
# repair_design leaves the clock tree alone, and the tree builder can hang a
# register that the placer put far from its branch on a long wire: a leaf
# buffer 166 um from its driver read 440 ps of slew once extracted, against
# 136 ps on the placement estimate. Sign-off limits the slew at every
# register's clock pin to 60 ps at TT, and the flow has no TT corner, so the
# same figure is held at SS (69.8 ps at SS was 62.5 ps at TT on one pclk
# leaf). A tree buffer whose clock pins are over it takes the next stronger
# buffer, and its clock pins more than 60 um away get a buffer of their own
# halfway along.
set stronger {
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}

proc tree_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "OUTPUT"} {
            set output $iterm
        } elseif {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    return [list $input $output]
}

proc pin_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The tree builder's clusters under one branch can interleave: in one
# build a pclk leaf buffer drove two flops 26 um away while its sibling
# stood 2 um from them, and upsizing the far one only made the slew worse.
# A slow clock pin therefore moves first to the nearest leaf buffer that
# shares its driver's input net, when that one is less than half as far
# and at least 10 um nearer. Siblings are balanced by the tree builder, so
# the pin's arrival hardly changes.
set siblings [dict create]
foreach inst $cells {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [tree_pins $inst] input output
    if {$input eq "" || $output eq ""} continue
    dict lappend siblings [[$input getNet] getName] $inst
}

set resized 0
set added 0
set moved 0
dict for {driver loads} $slow_loads {
    set inst [$block findInst $driver]
    lassign [tree_pins $inst] input output
    set net [$output getNet]

    set kept {}
    foreach load $loads {
        set iterm [lindex $load 0]
        set distance [pin_distance $iterm $output]
        set nearest ""
        set nearest_distance $distance
        if {$input ne ""} {
            foreach sibling [dict get $siblings [[$input getNet] getName]] {
                if {$sibling eq $inst} continue
                set sibling_output [lindex [tree_pins $sibling] 1]
                set sibling_distance [pin_distance $iterm $sibling_output]
                if {$sibling_distance < $nearest_distance} {
                    set nearest $sibling_output
                    set nearest_distance $sibling_distance
                }
            }
        }
        if {$nearest ne "" && $nearest_distance < $distance / 2.0 && $distance - $nearest_distance > 10 * $dbu} {
            $iterm disconnect
            $iterm connect [$nearest getNet]
            puts [format "Clock slew %.1f ps at %s/%s: moved from %s (%.1f um) to %s (%.1f um)" \
                      [lindex $load 1] [[$iterm getInst] getName] [[$iterm getMTerm] getName] $driver \
                      [expr {$distance / double($dbu)}] [[$nearest getInst] getName] [expr {$nearest_distance / double($dbu)}]]
            incr moved
        } else {
            lappend kept $load
        }
    }
    if {![llength $kept]} continue
    set loads $kept
    set slow [lmap load $loads {lindex $load 0}]
    set worst [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]

    set master [[$inst getMaster] getName]
    set action "kept $master"
    # A driver that is BUFx12 or stronger has been upsized already, in an
    # earlier round or by the tree builder. In one build a pclk leaf went
    # from BUFx8 to BUFx12 and then BUFx16f over the two rounds, and its one
    # slow pin went only from 87.6 to 79.1 ps at SS, 72.6 ps at TT against
    # 60 ps. Its slow pins then take a buffer of their own at any distance.
    set far_limit 60
    if {$master in {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}} {
        set far_limit 0
    }
    if {$far_limit > 0 && [dict exists $stronger $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
        $inst setPlacementStatus PLACED
        set action "now [dict get $stronger $master]"
        incr resized
    }

    lassign [$output getAvgXY] found driver_x driver_y
    set far {}
    set far_x 0.0
    set far_y 0.0
    foreach iterm $slow {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) >= $far_limit * $dbu} {
            lappend far $iterm
            set far_x [expr {$far_x + $x}]
            set far_y [expr {$far_y + $y}]
        }
    }
    if {[llength $far]} {
        set x [expr {($driver_x + $far_x / [llength $far]) / 2.0 / $dbu}]
        set y [expr {($driver_y + $far_y / [llength $far]) / 2.0 / $dbu}]
        set name [free_name clock_far_buffer]
        set far_net [odb::dbNet_create $block ${name}_net]
        $far_net setSigType CLOCK
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $far_net
        }
        add_buffer $name BUFx8_ASAP7_75t_L $net $far_net $x $y
        append action ", [llength $far] far loads behind $name"
        incr added
    }
    puts [format "Clock slew %.1f ps on %d loads of %s: %s" $worst [llength $slow] [$net getName] $action]
}
puts "Clock slew repair: $moved pins moved to a nearer leaf, $resized drivers resized, $added buffers added"

# Tile lag buffers as measured above
# Lags are taken out next to the leaf and added ahead of it.
map_rows
dict for {index entry} $tile_lags {
    lassign $entry leaf lags bare count
    for {set step $count} {$step < [llength $lags]} {incr step} {
        bypass [lindex $lags [expr {$step - $count}]]
    }
    if {$count > [llength $lags]} {
        set input [$leaf findITerm A]
        set net [$input getNet]
        $input disconnect
        lassign [centre [$leaf getBBox]] x y
        for {set step [llength $lags]} {$step < $count} {incr step} {
            set name [free_name clock_tile_${index}_lag]
            set output [odb::dbNet_create $block $name]
            $output setSigType CLOCK
            place_near [add_buffer $name $delay_buffer $net $output $x $y] $x $y
            set net $output
        }
        $input connect $net
    }
}

puts "Branches moved: [move_branches $moves]"
puts "Taps moved: [move_taps $taps]"

# Repair
# The margins cover the routes of the new nets, which the repairs see only
# as placement estimates.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_hold -hold_margin $hold_margin -setup_margin 5 -skip_gate_cloning

# Hold buffers are weak, and one run's left slews of up to 490 ps on the
# long feeder address wires that they drove. Nets that the repairs made have
# no extracted parasitics in this session, so slew and load are repaired
# once more on the placement estimate of every net.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# A resized cell may now overlap its locked neighbour (an INVx3 over a scan
# flop in one run), so resized cells are released to the legalizer too.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $name
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    } elseif {[dict exists $before [$inst getName]]
              && [lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]
              && [lsearch -exact $changed [$inst getName]] < 0} {
        lappend changed [$inst getName]
    }
}
check_placement -verbose
global_connect
puts "ECO: [llength $changed] cells added, moved or resized"

# Routing
# The clock keeps its wires, so that its arrivals stay those that the
# repairs saw. Routing the tree again moved them by up to 30 ps, which a
# hold margin of 20 ps did not cover. Every signal wire is taken off and the
# signals are routed again along their guides, which change only for the
# nets that the ECO rewired. Keeping the signal wires as well failed: the
# router could not mend what new cells broke on kept wires (266 violations
# left) and stopped on pins without access points (DRT-1231).
set dirty [dict create]
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set dirty [$net getName] 1
        }
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set dirty $name 1
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ([$net getSigType] eq "SIGNAL" || [dict exists $dirty [$net getName]])} {
        odb::dbWire_destroy $wire
    }
}

# Every net without a wire is routed again, with the settings of the global
# routing stage. The session never uses the router's incremental mode, which
# stays on once started: a full route after it then asks for the route of
# each net that keeps a wire, gets that of the router's first net instead,
# and stopped with vector::_M_range_check where that first net was a new
# clock net with both pins in one gcell (runs/eco_route_crash.rst).
global_route -congestion_report_file $build/reports/congestion_$::env(STAGE_OUT).rpt -resistance_aware

# Slew and load on the new global routes
# The router takes some nets around the crowded band of strip cells under
# the tiles, by the die's south edge: in one build a scan enable net whose
# pins lay 60 um apart went 130 um along M6 and left 480 ps at SS, and the
# repairs above saw it only as a placement estimate. The routes are
# estimated and repaired before detailed routing, again while the new
# routes still break a limit, three times at most. The slew margin is 20%,
# for the step from global routes to extracted wires. The cells placed before
# stay where they are, except those that a repair resizes, and the clock
# nets of those lose their wires, to be routed again.
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "ECO global routes, pass $pass: $over slew and load misses"
    if {$pass > 1 && $over == 0} break
    set masters_before [dict create]
    set placed {}
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
        }
    }
    repair_design -slew_margin 20 -cap_margin 10
    set late {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} {
            lappend late $inst
        } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
            lappend late $inst
        }
    }
    detailed_placement
    foreach inst $placed {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $late {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -congestion_report_file $build/reports/congestion_$::env(STAGE_OUT).rpt -resistance_aware
    puts "ECO global routes, pass $pass: [llength $late] cells added or resized"
}
check_placement -verbose
global_connect

# Kept clock nets drop their guides, so that the router leaves them alone,
# and their non-default rule. The router reads their wires back without the
# tapering at the pins and would find the double spacing broken beside
# every driver (128 markers against VDD and VSS in one trial).
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        $net clearGuides
        $net setNonDefaultRule NULL
        incr kept
    }
}
puts "ECO: $kept clock nets keep their wires"
detailed_route -output_drc $build/reports/$::env(STAGE_OUT)_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/reports/$::env(STAGE_OUT)_antennas.txt

write_db $build/$::env(STAGE_OUT).odb
