# Floorplan and scan targets of a placed level
#
# Usage: openroad -no_init -exit scripts/check_targets.tcl with LEVEL (eid_tile or
# eid_top), ODB and FLOW_SETTINGS in the environment. Prints one line per
# check and fails (exit 1) on any miss, or if a check finds nothing to judge.
# A miss whose key (targets_LEVEL_CHECK) stands in signoff/pending is printed
# as open and does not fail. Seen to fail on 2_5_scan.odb (chains not yet
# stitched), with settings that do not set the routing layers, and on a copy
# of the top whose tile 0 skips its chain 1.

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failed 0
set passed 0

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set listed {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^(targets_\S+)\s} $line -> key]} {
            lappend listed $key
        }
    }
    close $pending
}

proc verdict {ok name detail} {
    global failed passed listed level
    if {$ok} {
        incr passed
        puts "PASS  $name: $detail"
    } elseif {"targets_${level}_$name" in $listed} {
        puts "OPEN  $name: $detail"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Edge of a port, from its first pin box
proc port_side {bterm} {
    global die
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} { return [list west $layer [$box yMin]] }
            if {[$box xMax] >= [$die xMax]} { return [list east $layer [$box yMin]] }
            if {[$box yMin] <= [$die yMin]} { return [list south $layer [$box xMin]] }
            if {[$box yMax] >= [$die yMax]} { return [list north $layer [$box xMin]] }
            return [list inside $layer 0]
        }
    }
    return [list none none 0]
}

proc side_rule {name} {
    global level
    if {$level eq "eid_tile"} {
        if {[regexp {^(bus_in_|res_out_)} $name]} { return west }
        if {[regexp {^(bus_out_|res_in_)} $name]} { return east }
        return south
    }
    if {[regexp {^(seed_|res_|bus_in_)} $name]} { return west }
    if {[regexp {^bus_out_} $name]} { return east }
    return south
}

# Whether a net is driven by the port, directly or through buffers
proc from_port {net port} {
    for {set depth 0} {$depth < 256} {incr depth} {
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Utilization
# Standard cells and taps over the core, without macros.
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set unscanned {}
set scan_enable_open {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match DFF* $name] || [string match SDF* $name]} {
        incr flops
        if {[string match SDFH* $name]} {
            incr scan_flops
            if {![from_port [[$inst findITerm SE] getNet] scan_en]} {
                lappend scan_enable_open [$inst getName]
            }
        } elseif {![string match DFFASRHQN* $name]} {
            lappend unscanned [$inst getName]
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# The target holds at placement. A routed database carries the clock tree
# and repair buffers on top, so there the figure is given and not judged.
if {$level eq "eid_tile"} {
    set utilization [expr {100.0 * $cell_area / $core_area}]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        puts [format "note  utilization: %.1f%% of the %.0f um2 core on the routed database, judged at placement only" \
            $utilization $core_area]
    } else {
        verdict [expr {$utilization >= 54.0 && $utilization <= 62.0}] utilization \
            [format "%.1f%% of the %.0f um2 core (58%% planned, 54 to 62 accepted at placement)" $utilization $core_area]
    }
    verdict [expr {abs($die_width - 64.0) < 0.01}] tile_width [format "%.3f um (64 planned, 8 um channels at a 72 um pitch)" $die_width]
}

# Scan
verdict [expr {$flops > 0 && [llength $unscanned] == 0}] scan_flops \
    "$scan_flops of $flops flops are scan flops; others: [lrange $unscanned 0 4]"
verdict [expr {$scan_flops > 0 && [llength $scan_enable_open] == 0}] scan_enable \
    "scan enable of every scan flop on scan_en; open: [lrange $scan_enable_open 0 4]"

# Chains
# Each scan_out port is traced back to its scan_in port through the one
# driver of each net: QN to SI of a scan flop, scan_out to scan_in of a tile,
# and the input of a buffer, hold buffer, inverter or lockup latch. Walking
# back never takes a functional branch, which a forward walk can. Chains 0 to
# 7 of the top must pass tile chains 0 to 3 in order, and no other chain any.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set chain_count [expr {$level eq "eid_tile" ? 4 : 9}]
set chain_flops {}
set chain_segments {}
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops 0
    set segments {}
    set ended 0
    set visited {}
    while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
        dict set visited [$net getName] 1
        if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] "scan_in\[$chain\]"] >= 0} {
            set ended 1
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            incr flops
            set net [[$inst findITerm SI] getNet]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> tile_chain]} {
            set segments [linsert $segments 0 $tile_chain]
            set net [[$inst findITerm "scan_in\[$tile_chain\]"] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match DLL* $master]} {
            set net [[$inst findITerm D] getNet]
        } else {
            break
        }
    }
    lappend chain_flops $flops
    lappend chain_segments $segments
    set tile_chains [expr {$level eq "eid_top" && $chain < 8 ? {0 1 2 3} : {}}]
    if {!$ended || $flops + [llength $segments] == 0 || $segments ne $tile_chains} { lappend broken $chain }
}
if {$level eq "eid_tile"} {
    verdict [expr {[llength $broken] == 0}] scan_chains "$chain_count chains of $chain_flops scan flops; broken: $broken"
} else {
    verdict [expr {[llength $broken] == 0}] scan_chains \
        "$chain_count chains of $chain_flops top scan flops, through [lmap segments $chain_segments {llength $segments}] tile chains; broken: $broken"
}

# Chain balance
# The walk sees a tile chain only as a pin pair, so its flops are taken from
# the tile's own scan report. The longest chain sets the shift time, so the
# eight may differ by at most 5% of it.
if {$level eq "eid_top"} {
    set tile_report build/eid_tile/reports/scan_chains.txt
    if {[info exists ::env(TILE_SCAN_REPORT)]} {
        set tile_report $::env(TILE_SCAN_REPORT)
    }
    set tile_chain_flops {}
    if {[file readable $tile_report]} {
        set file [open $tile_report]
        foreach line [split [read $file] \n] {
            if {[regexp {^(\d+) \d+ } $line -> tile_chain]} {
                dict incr tile_chain_flops $tile_chain
            }
        }
        close $file
    }

    set lengths {}
    set unknown {}
    foreach flops [lrange $chain_flops 0 7] segments [lrange $chain_segments 0 7] {
        set length $flops
        foreach tile_chain $segments {
            if {[dict exists $tile_chain_flops $tile_chain]} {
                incr length [dict get $tile_chain_flops $tile_chain]
            } else {
                lappend unknown $tile_chain
            }
        }
        lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set per_tile_chain [lmap tile_chain [lsort -integer [dict keys $tile_chain_flops]] {dict get $tile_chain_flops $tile_chain}]
    verdict [expr {[dict size $tile_chain_flops] > 0 && [llength $unknown] == 0 && $longest - $shortest <= 0.05 * $longest}] scan_balance \
        [format "chains 0 to 7 hold %s flops, %.1f%% apart (at most 5%%), with tile chains of %s flops; not in the tile report: %s" \
            $lengths [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}] \
            $per_tile_chain [lsort -unique $unknown]]
}

# Ports
set misplaced {}
set wrong_layer {}
set ports 0
set west_y {}
set east_y {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    lassign [port_side $bterm] side layer position
    set wanted [side_rule $name]
    if {$side ne $wanted} {
        lappend misplaced "$name ($side, not $wanted)"
        continue
    }
    if {$level eq "eid_tile"} {
        if {$side in {west east} && $layer ni {M4 M6}} { lappend wrong_layer "$name on $layer" }
        if {$side eq "south" && $layer ne "M5"} { lappend wrong_layer "$name on $layer" }
        if {$side eq "west"} { dict set west_y $name [list $layer $position] }
        if {$side eq "east"} { dict set east_y $name [list $layer $position] }
    }
}
verdict [expr {$ports > 0 && [llength $misplaced] == 0}] pin_sides "$ports ports; misplaced: [lrange $misplaced 0 4]"

if {$level eq "eid_tile"} {
    verdict [expr {[llength $wrong_layer] == 0}] pin_layers "M4 and M6 at the channels, M5 at the south; wrong: [lrange $wrong_layer 0 4]"

    # Every channel pin faces its partner on the other edge within one track
    set unmatched {}
    set pairs 0
    foreach {west east} {bus_in_ bus_out_ res_out_ res_in_} {
        dict for {name place} $west_y {
            if {![string match ${west}* $name]} continue
            set partner [string map [list $west $east] $name]
            incr pairs
            if {![dict exists $east_y $partner]} {
                lappend unmatched "$name (no $partner)"
                continue
            }
            lassign $place layer y
            lassign [dict get $east_y $partner] partner_layer partner_y
            set pitch [expr {$layer eq "M4" ? 0.096 : 0.128}]
            if {$layer ne $partner_layer || abs([um $y] - [um $partner_y]) >= $pitch} {
                lappend unmatched "$name/$partner"
            }
        }
    }
    verdict [expr {$pairs == 290 && [llength $unmatched] == 0}] pin_facing "$pairs west pins with an east partner within one track; off: [lrange $unmatched 0 4]"
}

# Macros of the top
if {$level eq "eid_top"} {
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {$master eq "eid_tile"} {
            regexp {g_tile\\?\[(\d+)\\?\]} $name -> index
            dict set tiles $index $inst
        } elseif {$master eq "fakeram_256x128"} {
            lappend srams $inst
        }
    }
    verdict [expr {[dict size $tiles] == 8 && [llength $srams] == 10}] macros "[dict size $tiles] tiles and [llength $srams] SRAMs"

    # Tiles in one row along the north edge, 72 um apart, channels of at most 10 um
    set row_ok 1
    set widest 0.0
    set top_gap 0.0
    for {set index 0} {$index < 8} {incr index} {
        set box [[dict get $tiles $index] getBBox]
        if {[[dict get $tiles $index] getOrient] ne "R0"} { set row_ok 0 }
        if {$index == 0} {
            set row_y [$box yMin]
            set top_gap [um [expr {[$die yMax] - [$box yMax]}]]
        } elseif {[$box yMin] != $row_y} {
            set row_ok 0
        }
        if {$index > 0} {
            set channel [um [expr {[$box xMin] - $previous_right}]]
            set pitch [um [expr {[$box xMin] - $previous_left}]]
            if {$channel > $widest} { set widest $channel }
            if {abs($pitch - 72.0) > 0.05} { set row_ok 0 }
        }
        set previous_right [$box xMax]
        set previous_left [$box xMin]
    }
    verdict [expr {$row_ok && $top_gap < 5.0}] tile_row "one row, R0, 72 um pitch, [format %.2f $top_gap] um below the north edge"
    verdict [expr {$widest > 0.0 && $widest <= 10.0}] channel_width [format "widest channel %.2f um (at most 10)" $widest]

    # SRAMs upright in the south strip, pins facing east
    set sram_ok 1
    set detail {}
    foreach inst $srams {
        set orient [$inst getOrient]
        set box [$inst getBBox]
        if {$orient ni {R0 MY}} { set sram_ok 0; lappend detail "[$inst getName] $orient" }
        if {$orient ne "MY"} { set sram_ok 0; lappend detail "[$inst getName] pins not east" }
        if {[$box yMax] > $row_y} { set sram_ok 0; lappend detail "[$inst getName] above the strip" }
        set name [$inst getName]
        if {[regexp {g_strip\\?\[(\d+)\\?\]} $name -> index]} {
            set tile_box [[dict get $tiles $index] getBBox]
            if {[$box xMin] < [$tile_box xMin] || [$box xMax] > [$tile_box xMax]} {
                set sram_ok 0
                lappend detail "$name not under tile $index"
            }
        }
    }
    verdict $sram_ok sram_placement "upright, mirrored to face east, window SRAM k under tile k: [lrange $detail 0 4]"

    # Keep-outs: no standard cell over a macro
    set overlaps 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach macro [concat [dict values $tiles] $srams] {
            set macro_box [$macro getBBox]
            if {[$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin] &&
                [$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin]} {
                incr overlaps
                break
            }
        }
    }
    verdict [expr {$overlaps == 0}] keepouts "$overlaps standard cells over a macro"
}

# Routing layers of the flow
set top_layer [expr {$level eq "eid_tile" ? "M6" : "M7"}]
set text ""
if {[file exists $::env(FLOW_SETTINGS)]} {
    set settings [open $::env(FLOW_SETTINGS)]
    set text [read $settings]
    close $settings
}
verdict [regexp "set_routing_layers\[^\n\]*-signal\[^\n\]*-$top_layer\\M" $text] routing_layers "signal routing ends at $top_layer in $::env(FLOW_SETTINGS)"

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
