# Top global placement and scan stitching

source $::env(FLOW_DIR)/common.tcl
load_stage 2_5_scan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

global_placement -density 0.60 -timing_driven -routability_driven

# Strip bounds
# Timing-driven placement once pulled a window reader's registers 235 um
# west, under another tile, towards the dispatcher, and those registers then
# missed their tile's clock branch. Every cell of a tile's strip is brought
# back within its tile's span, channels halved, and legalized later. The
# placer's own regions were tried first, but with them the shared logic
# did not converge.
set tile_master [[ord::get_db] findMaster eid_tile]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        set span_low($index) [expr {[[$inst getBBox] xMin] - 4 * $dbu}]
        set span_high($index) [expr {[[$inst getBBox] xMax] + 4 * $dbu}]
    }
}
set moved 0
set farthest 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp {^g_strip\\?\[(\d+)\\?\]} [$inst getName] -> index]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set inside [expr {min(max($x, $span_low($index)), $span_high($index) - $width)}]
    if {$inside != $x} {
        set farthest [expr {max($farthest, abs($inside - $x))}]
        $inst setLocation $inside $y
        incr moved
    }
}
puts [format "Moved %d strip cells into their tiles' spans, the farthest by %.1f um" $moved [expr {double($farthest) / $dbu}]]

# Constants
# Synthesis gives a tie cell many loads across the strip, and its wire then
# breaks the slew limit, so each load takes a tie of its own beside it.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Clock domain of a flop, traced back through clock gates to a port
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            error "clock of [$inst getName] comes from neither a port nor a clock gate"
        }
        set net [[$driver findITerm CLK] getNet]
    }
}

# Scan segments
# Chain k (0 to 7) is a stripe of the top's own clk flops, then a lockup
# latch, then tile k's four chains, which the RTL already joins. The stripes
# hold equal counts from west to east, so that the eight chains come out
# within a few flops of each other and stripe k lies under tile k. Chain 8
# holds the pclk flops. A segment runs in bands from south to north.
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        set tile($index) $inst
    }
}

set segment(8) {}
set compute {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {[clock_port $inst] eq "pclk"} {
        lappend segment(8) [list $inst $x $y]
    } else {
        lappend compute [list $inst $x $y]
    }
}
set compute [lsort -integer -index 1 $compute]
set total [llength $compute]
for {set chain 0} {$chain < 8} {incr chain} {
    set segment($chain) [lrange $compute [expr {$chain * $total / 8}] [expr {($chain + 1) * $total / 8 - 1}]]
}

set band [expr {4 * 270}]
proc serpentine {members band} {
    set ordered {}
    foreach member $members {
        set row [expr {[lindex $member 2] / $band}]
        set x [lindex $member 1]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        lappend ordered [list [lindex $member 0] $row $x]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set flops {}
    foreach entry [lsort -integer -index 1 $ordered] {
        lappend flops [lindex $entry 0]
    }
    return $flops
}

# A synchronizer's second stage follows its first directly, so that the
# first stage feeds nothing but the second and no chain ends on it.
proc keep_synchronizers_together {flops} {
    set position {}
    foreach inst $flops {
        dict set position [$inst getName] $inst
    }
    # Every second stage is known before the walk. One met ahead of its
    # first stage is skipped there, or it would be placed twice and close a
    # loop with its first stage.
    set second {}
    dict for {name inst} $position {
        if {[regexp {^(.*/)meta((?:\[\d+\])?)\$} $name -> prefix bit]} {
            dict for {partner partner_inst} $position {
                if {[string first "${prefix}q${bit}\$" $partner] == 0} {
                    dict lappend second $name $partner_inst
                    dict set follows [$partner_inst getName] 1
                }
            }
        }
    }
    set ordered {}
    foreach inst $flops {
        set name [$inst getName]
        if {[info exists follows] && [dict exists $follows $name]} continue
        lappend ordered $inst
        if {[dict exists $second $name]} {
            lappend ordered {*}[dict get $second $name]
        }
    }
    return $ordered
}

# A synchronizer's second stage goes to the stripe of its first stage
set stripe_of {}
for {set chain 0} {$chain < 8} {incr chain} {
    foreach member $segment($chain) {
        dict set stripe_of [[lindex $member 0] getName] [list $chain $member]
    }
}
set moved 0
dict for {name entry} $stripe_of {
    if {![regexp {^(.*/)meta((?:\[\d+\])?)\$} $name -> prefix bit]} continue
    set chain [lindex $entry 0]
    dict for {partner partner_entry} $stripe_of {
        lassign $partner_entry other member
        if {$other == $chain || [string first "${prefix}q${bit}\$" $partner] != 0} continue
        set segment($other) [lsearch -all -inline -not -exact $segment($other) $member]
        lappend segment($chain) $member
        incr moved
    }
}
puts "Moved $moved synchronizer stages to the stripe of their first stage"

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
for {set chain 0} {$chain <= 8} {incr chain} {
    set flops [keep_synchronizers_together [serpentine $segment($chain) $band]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    if {$chain == 8} {
        [$block findBTerm "scan_out\[8\]"] connect $previous
        puts "Chain 8: [llength $flops] pclk flops"
        continue
    }

    # The tile's first chain input moves from the port to the lockup latch,
    # which holds the last top flop's value through the high phase of clk so
    # that the tile's later clock cannot take it early.
    set tile_input [$tile($chain) findITerm "scan_in\[0\]"]
    $tile_input disconnect
    if {[llength $flops]} {
        set last [lindex $flops end]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
        [$latch findITerm D] connect $previous
        set latch_output [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $latch_output
        $tile_input connect $latch_output
        set pin_box [$tile_input getBBox]
        $latch setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 4 * $dbu}]
        $latch setPlacementStatus PLACED
    } else {
        $tile_input connect $previous
    }
    puts "Chain $chain: [llength $flops] top flops, then tile $chain"
}

remove_unloaded_ties

# Timing-driven placement had buffered the old scan_in nets to the tiles, and
# the chains now leave some of those buffers without a load.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
    }
}
global_connect

write_db $build/3_1_global_place.odb
