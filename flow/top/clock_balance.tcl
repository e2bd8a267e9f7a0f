# Clock tree helpers shared by the stages from the clock tree on

# A buffer between two nets at (x, y) in um
# A Verilog netlist can't give a net and a cell one name, so an output net
# named after its buffer takes a suffix.
proc add_buffer {name master input output x y} {
    global block dbu
    if {[$output getName] eq $name} {
        $output rename ${name}_net
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc centre {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Taken spans of each row, so that the delay lines can be placed legally
# at once. The legalizer would scatter them over the crowded rows by the
# tiles' pins, and their delay would move from one round to the next.
proc map_rows {} {
    global block taken rows
    array unset taken
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict set taken([$box yMin]) [$inst getName] [list [$box xMin] [$box xMax]]
    }
}

proc release {inst} {
    global taken
    set y [[$inst getBBox] yMin]
    if {[info exists taken($y)]} {
        dict unset taken($y) [$inst getName]
    }
}

# Move a cell to the free site nearest to (x, y) in um
proc place_near {inst x y} {
    global taken rows dbu
    set x [expr {int(round($x * $dbu))}]
    set y [expr {int(round($y * $dbu))}]
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
        lassign $row row_y low high orient site
        set rise [expr {abs($row_y - $y)}]
        if {$rise > 10 * $dbu || ($best ne "" && $rise >= [lindex $best 0])} continue
        set spans [list [list $low $low] [list $high $high]]
        if {[info exists taken($row_y)]} {
            dict for {name span} $taken($row_y) {
                if {[lindex $span 1] > $low && [lindex $span 0] < $high} {
                    lappend spans $span
                }
            }
        }
        set spans [lsort -integer -index 0 $spans]
        set reach [lindex $spans 0 1]
        foreach span [lrange $spans 1 end] {
            set gap_low [expr {$low + int(ceil(double($reach - $low) / $site)) * $site}]
            set gap_high [expr {[lindex $span 0] - $width}]
            if {$gap_high >= $gap_low} {
                set site_x [expr {$low + int(round(double(min(max($x, $gap_low), $gap_high) - $low) / $site)) * $site}]
                if {$site_x < $gap_low} {
                    incr site_x $site
                }
                if {$site_x <= $gap_high} {
                    set cost [expr {$rise + abs($site_x - $x)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $site_x $row_y $orient]
                    }
                }
            }
            set reach [expr {max($reach, [lindex $span 1])}]
        }
    }
    if {$best eq ""} {
        error "no free site within 10 um of [$inst getName]"
    }
    lassign $best cost site_x row_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    dict set taken($row_y) [$inst getName] [list [$box xMin] [$box xMax]]
}

# Clock arrival at SS at an instance's pin (ps)
proc pin_arrival {inst pin} {
    return [clock_arrival [sta::find_pin [$inst getName]/$pin] slow]
}

# The tiles by index
proc tile_instances {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "eid_tile"} {
            regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
            lappend tiles [list $index $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
}

# PREFIX_N for the first N that names no cell yet
proc free_name {prefix} {
    set block [ord::get_db_block]
    set number 1
    while {[$block findInst ${prefix}_$number] ne "NULL"} {
        incr number
    }
    return ${prefix}_$number
}

# Leaves
# The tile clock pins are evened by a few buffers ahead of the early leaves.
proc even_leaves {} {
    global delay_buffer
    set block [ord::get_db_block]
    set tiles [tile_instances]
    set latest 0.0
    for {set index 0} {$index < 8} {incr index} {
        set arrival($index) [pin_arrival [lindex $tiles $index] clk]
        set latest [expr {max($latest, $arrival($index))}]
    }
    for {set index 0} {$index < 8} {incr index} {
        set count [expr {int(($latest - $arrival($index) + 6.0) / 20.0)}]
        puts [format "Tile %d clock pin at %.1f ps, %d buffers added" $index $arrival($index) $count]
        if {$count == 0} continue
        set leaf [$block findInst clock_tile_${index}_buffer]
        set input [$leaf findITerm A]
        set net [$input getNet]
        $input disconnect
        lassign [centre [$leaf getBBox]] x y
        for {set step 1} {$step <= $count} {incr step} {
            set name [free_name clock_tile_${index}_lag]
            set output [odb::dbNet_create $block $name]
            place_near [add_buffer $name $delay_buffer $net $output $x $y] $x $y
            set net $output
        }
        $input connect $net
    }
}


# Tiles whose registers a branch follows, by the branch's name
proc branch_tiles {branch} {
    if {$branch eq "stream"} {
        return {0 1 2 3 4 5 6 7}
    }
    if {[regexp {^shared(\d)(_\d)?$} $branch -> index]} {
        return [list [expr {2 * $index}] [expr {2 * $index + 1}]]
    }
    if {[regexp {^server(\d)(_\d)?$} $branch -> index]} {
        return [list [expr {4 * $index}] [expr {4 * $index + 1}] [expr {4 * $index + 2}] [expr {4 * $index + 3}]]
    }
    if {$branch eq "west"} {
        return 0
    }
    if {$branch eq "east"} {
        return 7
    }
    return [string range $branch 4 end]
}

# Registers below a branch's head, through the tree builder's buffers
proc branch_registers {head} {
    set found {}
    set nets [list $head]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

# Replace a buffer by a wire
proc bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    release $inst
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# Branches
# Each branch moves as a whole, with the taps past its line's first buffer,
# by buffers added to its delay line or taken from it, until its registers'
# mean arrival at SS is within 0.7 of a buffer of its tiles' registers (less
# the lead of the registers that take input ports). The line's first buffer
# and the head's own driver always stay.
proc shift_branches {} {
    return [move_branches [branch_moves 20.0]]
}

# Branch heads, as a list of name and net
proc branch_heads {} {
    set heads {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^clock_(shared\d(?:_\d)?|stream|server\d(?:_\d)?|tile\d|west|east)$} [$net getName] -> branch]} {
            lappend heads $branch $net
        }
    }
    return $heads
}

# Aim of a branch's registers at SS: its tiles' mean clock pin plus the
# tile's own insertion, less the port lead where the branch takes input ports
proc branch_target {branch tiles insertion} {
    global port_clock_lead
    set target $insertion
    foreach index [branch_tiles $branch] {
        set target [expr {$target + [pin_arrival [lindex $tiles $index] clk] / [llength [branch_tiles $branch]]}]
    }
    if {$branch in {west stream}} {
        set target [expr {$target - $port_clock_lead}]
    }
    return $target
}

# Registers' clock arrivals at SS by instance name
proc register_arrivals {} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set arrival [dict create]
    foreach {pin by_corner} $latencies {
        dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $by_corner slow]]
    }
    return $arrival
}

proc branch_moves {step} {
    set tiles [tile_instances]
    set insertion [tile_insertion slow]
    set arrival [register_arrivals]
    # Every branch is measured before any moves, because an edit leaves the
    # nets around it without parasitics until they are routed again.
    set moves {}
    foreach {branch net} [branch_heads] {
        set target [branch_target $branch $tiles $insertion]
        set times [lmap name [branch_registers $net] {dict get $arrival $name}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set count [expr {int(round(($target - $mean) / $step))}]
        if {abs($target - $mean) < 0.7 * $step} {
            set count 0
        }
        puts [format "Branch %-8s target %.1f ps, registers at %.1f ps on average, %+d buffers" $branch $target $mean $count]
        if {$count != 0} {
            lappend moves $branch $count
        }
    }
    return $moves
}

# Nets of a branch's delay line, from the node that feeds it (position 0)
# to its head
proc line_nets {branch} {
    set net [[ord::get_db_block] findNet clock_$branch]
    set nets [list $net]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp "^clock_${branch}_(delay|shift)_\\d+\$" [$inst getName]]} break
        set net [[$inst findITerm A] getNet]
        set nets [linsert $nets 0 $net]
    }
    return $nets
}

# Delay of one buffer of the delay lines at SS, the mean over the lines'
# buffers ahead of each head's own driver, which is a stronger cell
proc line_step {} {
    set total 0.0
    set count 0
    foreach {branch net} [branch_heads] {
        set nets [line_nets $branch]
        if {[llength $nets] < 4} continue
        set first [[[lindex $nets 1] getFirstOutput] getInst]
        set last [[[lindex $nets end-1] getFirstOutput] getInst]
        set total [expr {$total + [pin_arrival $last Y] - [pin_arrival $first A]}]
        incr count [expr {[llength $nets] - 2}]
    }
    if {$count == 0} {
        error "no delay line long enough to measure its step"
    }
    return [expr {$total / $count}]
}

# Taps
# A clock gate or SRAM takes its clock from a tap buffer on its branch's
# delay line, or beyond the head on buffers of its own (extension). A
# branch move carries its taps along, and nothing else holds them, so
# their pins drifted between builds by up to 33 ps (SRAMs) and 55 ps (a
# clock gate's registers). Each tap is measured here with the branch's
# move counted in: a clock gate's registers aim at the branch's target, an
# SRAM at the target less its lead. Lockup latches keep their taps.
proc branch_taps {branch} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^clock_${branch}_tap_\\d+\$" [$inst getName]]} {
            lappend taps $inst
        }
    }
    return $taps
}

# The clock pin that a tap buffer feeds, through a buffer beside a far pin
proc tap_sink {tap} {
    set net [[$tap findITerm Y] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            } else {
                return $iterm
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "tap [$tap getName] drives no clock pin"
}

# Position of a tap on its line and its extension buffers, head first
proc tap_position {branch tap lines} {
    set net [[$tap findITerm A] getNet]
    set extension {}
    while {[set index [lsearch -exact $lines [$net getName]]] < 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp "^clock_${branch}_tap_\\d+_\\d+\$" [[$driver getInst] getName]]} {
            error "tap [$tap getName] is not on the delay line of $branch"
        }
        set extension [linsert $extension 0 [$driver getInst]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list [expr {$index + [llength $extension]}] $extension]
}

proc tap_moves {step branch_moves} {
    global sram_clock_lead
    set tiles [tile_instances]
    set insertion [tile_insertion slow]
    set arrival [register_arrivals]
    set moves {}
    foreach {branch net} [branch_heads] {
        set target [branch_target $branch $tiles $insertion]
        set shift 0
        if {[dict exists $branch_moves $branch]} {
            set shift [dict get $branch_moves $branch]
        }
        set lines [lmap line [line_nets $branch] {$line getName}]
        foreach tap [branch_taps $branch] {
            set sink [tap_sink $tap]
            set inst [$sink getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set times [lmap name [branch_registers [[$inst findITerm GCLK] getNet]] {dict get $arrival $name}]
                set now [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                set wanted $target
            } elseif {[string match fakeram* $master]} {
                set now [pin_arrival $inst clk]
                set wanted [expr {$target - $sram_clock_lead}]
            } else {
                continue
            }
            # A move adds or takes buffers after the line's first buffer, so
            # a tap at the first buffer's output stays where it is.
            set carried $shift
            if {[lindex [tap_position $branch $tap $lines] 0] < 2} {
                set carried 0
            }
            set error [expr {$now + $carried * $step - $wanted}]
            set count [expr {-int(round($error / $step))}]
            if {abs($error) < 0.7 * $step} {
                set count 0
            }
            puts [format "Tap %-20s %-50s at %.1f ps, aim %.1f ps, branch %+d, %+d buffers" \
                      [$tap getName] [$inst getName] $now $wanted $carried $count]
            if {$count != 0} {
                lappend moves [list $branch [$tap getName] $count]
            }
        }
    }
    return $moves
}

# A tap moves along its line, and beyond the head onto buffers of its own.
# It never takes the node that feeds the line.
proc move_taps {moves} {
    global delay_buffer
    set block [ord::get_db_block]
    set moved 0
    foreach entry $moves {
        lassign $entry branch name count
        set tap [$block findInst $name]
        set lines [lmap net [line_nets $branch] {$net getName}]
        lassign [tap_position $branch $tap $lines] position extension
        set head [expr {[llength $lines] - 1}]
        set wanted [expr {max(1, $position + $count)}]
        if {$wanted == $position} continue
        foreach inst $extension {
            bypass $inst
        }
        set input [$tap findITerm A]
        $input disconnect
        if {$wanted <= $head} {
            $input connect [$block findNet [lindex $lines $wanted]]
        } else {
            set net [$block findNet [lindex $lines end]]
            lassign [centre [$tap getBBox]] x y
            for {set index 1} {$index <= $wanted - $head} {incr index} {
                set buffer_name ${name}_$index
                if {[$block findInst $buffer_name] ne "NULL"} {
                    error "$buffer_name exists already"
                }
                set output [odb::dbNet_create $block $buffer_name]
                $output setSigType CLOCK
                place_near [add_buffer $buffer_name $delay_buffer $net $output $x $y] $x $y
                set net $output
            }
            $input connect $net
        }
        puts "Tap $name moved from position $position to $wanted (head at $head)"
        incr moved
    }
    return $moved
}

# A move never edits the node net that feeds the line. That net belongs to
# the H-tree, and an edited net goes to the incremental router, which is not
# resistance-aware: in one build a shift buffer took the first line buffer's
# place on the net to tiles 4 to 7, the net was routed again partly on M2
# and M3, and tiles 4 and 5 came 51.5 ps after their neighbours. So buffers
# are added after the line's first buffer, and taken from between it and
# the head's driver.
proc move_branches {moves} {
    global delay_buffer clock_root_buffer
    set block [ord::get_db_block]

    set moved 0
    foreach {branch count} $moves {
        set lines [line_nets $branch]
        if {$count > 0 && [llength $lines] < 3} {
            # A line of one buffer: that buffer now drives the added ones,
            # and the last of them, a root buffer, drives the head.
            set driver [[[lindex $lines 1] getFirstOutput] getInst]
            set output [$driver findITerm Y]
            $output disconnect
            set line [odb::dbNet_create $block [free_name clock_${branch}_shift]_input]
            $output connect $line
            lassign [centre [$driver getBBox]] x y
            for {set step 1} {$step <= $count} {incr step} {
                set name [free_name clock_${branch}_shift]
                if {$step == $count} {
                    place_near [add_buffer $name $clock_root_buffer $line [lindex $lines 1] $x $y] $x $y
                } else {
                    set next_line [odb::dbNet_create $block $name]
                    place_near [add_buffer $name $delay_buffer $line $next_line $x $y] $x $y
                    set line $next_line
                }
            }
            incr moved
            continue
        }
        if {$count > 0} {
            set next [[[lindex $lines 2] getFirstOutput] getInst]
            set input [$next findITerm A]
            set line [$input getNet]
            $input disconnect
            lassign [centre [$next getBBox]] x y
            for {set step 1} {$step <= $count} {incr step} {
                set name [free_name clock_${branch}_shift]
                set output [odb::dbNet_create $block $name]
                place_near [add_buffer $name $delay_buffer $line $output $x $y] $x $y
                set line $output
            }
            $input connect $line
            incr moved
            continue
        }
        for {set step 1} {$step <= -$count} {incr step} {
            set lines [line_nets $branch]
            set inner [lmap net [lrange $lines 2 end-1] {[$net getFirstOutput] getInst}]
            if {![llength $inner]} break
            set taken [lindex $inner 0]
            foreach inst $inner {
                if {[string match clock_${branch}_shift_* [$inst getName]]} {
                    set taken $inst
                    break
                }
            }
            bypass $taken
            incr moved
        }
    }
    return $moved
}

# Clock tree cells from the clk port down to the registers, set FIRM
proc hold_clock_cells {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm clk] getNet]]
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
            if {[$inst getPlacementStatus] ne "FIRM"} {
                $inst setPlacementStatus FIRM
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    puts "Held [dict size $seen] clock tree cells in place"
}
