# Scan chains stitched by placement

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A link between flops of different clock gates crosses two subtrees, and
# their skew gave most of the shift paths' hold misses. Such a link costs
# as much as 10 um of wire, so each chain takes one gate's flops in a run.
set domain_change [expr {10 * $dbu}]

proc cost {a b} {
    global domain_change
    set extra [expr {[lindex $a 2] eq [lindex $b 2] ? 0 : $domain_change}]
    return [expr {[distance $a $b] + $extra}]
}

# Cheapest order found for a set of flops between two ports
# A nearest-neighbour walk from the scan input is improved by 2-opt moves
# until none helps. Both ports stay at the ends of the list.
proc chain_order {flops head tail} {
    set points [list $head]
    set remaining $flops
    set here $head
    while {[llength $remaining]} {
        set best 0
        set best_cost ""
        set index 0
        foreach flop $remaining {
            set step [cost $here $flop]
            if {$best_cost eq "" || $step < $best_cost} {
                set best $index
                set best_cost $step
            }
            incr index
        }
        set here [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
        lappend points $here
    }
    lappend points $tail

    set last [expr {[llength $points] - 2}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            set before [lindex $points [expr {$i - 1}]]
            set first [lindex $points $i]
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set end [lindex $points $j]
                set after [lindex $points [expr {$j + 1}]]
                set gain [expr {[cost $before $first] + [cost $end $after] \
                    - [cost $before $end] - [cost $first $after]}]
                if {$gain > 0} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    set first [lindex $points $i]
                    set improved 1
                }
            }
        }
    }
    return $points
}

# Scan flops by placement, with the clock net of each
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [[[$inst findITerm CLK] getNet] getName]
        lappend flops [concat [centre [$inst getBBox]] [list $clock $inst]]
    }
}
set flops [lsort -integer -index 0 $flops]

# Earlier stitching is undone, so that the stage can run on any placement
foreach flop $flops {
    [[lindex $flop 3] findITerm SI] disconnect
}

# Chains
# The flops are cut into stripes of equal count from west to east, one
# chain each, so that the chains differ in length by one flop at most.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
set total [llength $flops]
set report [open $build/reports/scan_chains.txt w]
puts $report "# chain position instance, as named in the final netlist"
puts $report "# SI takes the previous flop's QN, so the data inverts at every flop"

for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set stripe [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set points [chain_order $stripe [centre [$scan_in getBBox]] [centre [$scan_out getBBox]]]

    set previous [$scan_in getNet]
    set position 0
    set wire 0
    set changes 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        set from [lindex $points [expr {$i - 1}]]
        set to [lindex $points $i]
        set wire [expr {$wire + [distance $from $to]}]
        if {[llength $from] == 4 && [llength $to] == 4 && [lindex $from 2] ne [lindex $to 2]} {
            incr changes
        }
    }
    foreach point [lrange $points 1 end-1] {
        set inst [lindex $point 3]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
        puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }

    # The port leaves the constant that the RTL gave it
    $scan_out connect $previous
    puts [format "Chain %d: %d flops, %.1f um from scan_in to scan_out, %d changes of clock net" \
        $chain $position [expr {double($wire) / $dbu}] $changes]
}
close $report

# Cells that feed nothing
# The RTL drives scan_out through buffers from a tie, which the chains have
# replaced, and the ring accumulator leaves its seed_valid input unread.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}

detailed_placement
check_placement -verbose

write_db $build/$::env(STAGE_OUT).odb
