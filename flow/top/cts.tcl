# Top clock tree, port buffers and timing repair
#
# clk climbs from its port to an H-tree that runs along the gap between the
# SRAMs and the tiles and ends under each tile's clock pin. The top's own
# registers hang on branches of that tree, each behind a delay line, so that
# they are clocked together with the registers inside the tiles they talk
# to: a tile's strip on its own leaf, a weight server on the node above its
# four tiles, and the shared logic on the node of the nearest pair of tiles.
# SRAMs and clock gates tap the delay line part way, by the lead they need.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/clock_figures.tcl
source $::env(FLOW_DIR)/top/clock_balance.tcl
load_stage $::env(STAGE_IN)
source $::env(FLOW_DIR)/top/settings.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Tiles and SRAMs
set tile_master [[ord::get_db] findMaster eid_tile]
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_top 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getMaster] eq $tile_master} {
        regexp {g_tile\\?\[(\d+)\\?\]} $name -> index
        set tile($index) $inst
        dict set tile_index $name $index
        lassign [centre [[$inst findITerm clk] getBBox]] pin_x($index)
        set tile_bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
    } elseif {[$inst getMaster] eq $sram_master} {
        set sram_top [expr {max($sram_top, double([[$inst getBBox] yMax]) / $dbu)}]
    }
}
set trunk_y [expr {($sram_top + $tile_bottom) / 2}]

# Tiles that a register talks to through buffers and inverters alone
proc tiles_on_net {net downstream depth} {
    global tile_index
    set found {}
    foreach iterm [$net getITerms] {
        if {$downstream == [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $tile_index [$inst getName]]} {
            lappend found [dict get $tile_index [$inst getName]]
        } elseif {$depth > 0 && [regexp {^(BUF|INV)x} $master]} {
            set next [$inst findITerm [expr {$downstream ? "Y" : "A"}]]
            if {[$next getNet] ne "NULL"} {
                lappend found {*}[tiles_on_net [$next getNet] $downstream [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

proc facing_tiles {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        lappend found {*}[tiles_on_net $net [$iterm isOutputSignal] 4]
    }
    return [lsort -unique $found]
}

# Edge of an input port within two cells of a register's D, or nothing
proc input_port_side {net depth} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [expr {[[$bterm getBBox] xMin] == 0 ? "west" : "south"}]
        }
    }
    set driver [$net getFirstOutput]
    if {$depth == 0 || $driver eq "NULL"
        || ![regexp {^(INV|BUF|[AON][A-Z]*[0-9]|X|MAJ|HA|FA|TIE)} [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set side [input_port_side [$iterm getNet] [expr {$depth - 1}]]
        if {$side ne ""} {
            return $side
        }
    }
    return ""
}

# Pair of tiles (0 to 3) whose node is nearest to x
proc nearest_pair {x} {
    global pin_x
    set best 0
    for {set pair 1} {$pair < 4} {incr pair} {
        set here [expr {abs($x - ($pin_x([expr {2 * $pair}]) + $pin_x([expr {2 * $pair + 1}])) / 2)}]
        set there [expr {abs($x - ($pin_x([expr {2 * $best}]) + $pin_x([expr {2 * $best + 1}])) / 2)}]
        if {$here < $there} {
            set best $pair
        }
    }
    return $best
}

# Branch of a sink by its place in the hierarchy
proc branch_by_name {name} {
    if {[regexp {^g_strip\\?\[(\d+)\\?\]} $name -> index]} {
        return tile$index
    }
    if {[regexp {^g_weights\\?\[(\d+)\\?\]} $name -> index]} {
        return server$index
    }
    if {[regexp {^(west_bus_stage|collector)/} $name]} {
        return west
    }
    if {[regexp {^east_bus_stage/} $name]} {
        return east
    }
    return common
}

# Sinks of clk
# Registers go by hierarchy, and the shared ones that face one tile go on
# its branch. The other shared registers go on the node of the pair of
# tiles nearest to them, which keeps their delay lines short. The edge stages beside tiles 0 and 7 stand in tall columns, so
# they get branches of their own on those tiles' leaves. The west stage and
# the registers that take the cell stream (a stream branch of their own) are
# clocked a little early (port_clock_lead), so that an input's hold is met
# against the mean arrival that its budget counts from.
set branches {shared0 shared1 shared2 shared3 stream server0 server1 tile0 tile1 tile2 tile3 tile4 tile5 tile6 tile7 west east}
foreach branch $branches {
    set registers($branch) {}
    set gates($branch) {}
    set srams($branch) {}
    set latches($branch) {}
}
set clock_port_net [[$block findBTerm clk] getNet]
set sinks [$clock_port_net getITerms]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $tile_index $name]} continue
    set branch [branch_by_name $name]
    if {$master eq "fakeram_256x128"} {
        lappend srams($branch) $iterm
    } elseif {[string match ICG* $master]} {
        lappend gates($branch) $iterm
    } else {
        set data [$inst findITerm D]
        set side [expr {$data eq "NULL" ? "" : [input_port_side [$data getNet] 2]}]
        if {$side eq "south"} {
            set branch stream
        } elseif {$branch eq "common"} {
            set facing [facing_tiles $inst]
            if {[llength $facing] == 1} {
                set branch tile$facing
            } else {
                set branch shared[nearest_pair [lindex [centre [$inst getBBox]] 0]]
            }
        }
        set x [lindex [centre [$inst getBBox]] 0]
        if {[regexp {^tile(\d)$} $branch -> own] && abs($x - $pin_x($own)) > 100.0} {
            set branch shared[nearest_pair $x]
        }
        if {[string match DLL* $master]} {
            lappend latches($branch) $iterm
            continue
        }
        lappend registers($branch) $iterm
    }
}
# Wide branches
# The shared logic and the weight servers spread over up to 210 um of the
# strip, and one tree from a head at the branch's node then reached its far
# registers up to 110 ps after its near ones. Such a branch is cut by x into
# parts of equal count at most 100 um wide, each with a delay line and a tree
# of its own. The first part keeps the clock gates, SRAMs and latches.
foreach branch [lsearch -all -inline -regexp $branches {^(shared|server)\d$}] {
    set keyed [lmap iterm $registers($branch) {list [lindex [$iterm getAvgXY] 1] $iterm}]
    if {[llength $keyed] < 2} continue
    set keyed [lsort -integer -index 0 $keyed]
    set width [expr {double([lindex $keyed end 0] - [lindex $keyed 0 0]) / $dbu}]
    set parts [expr {int(ceil($width / 100.0))}]
    if {$parts < 2} continue
    set total [llength $keyed]
    for {set part 0} {$part < $parts} {incr part} {
        set name [expr {$part == 0 ? $branch : "${branch}_$part"}]
        set registers($name) [lmap entry [lrange $keyed [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]] {lindex $entry 1}]
        if {$part > 0} {
            set gates($name) {}
            set srams($name) {}
            set latches($name) {}
            lappend branches $name
        }
    }
    puts [format "Branch %s spreads over %.0f um, cut into %d parts" $branch $width $parts]
}

set used {}
foreach branch $branches {
    if {![llength $registers($branch)]} continue
    lappend used $branch
    puts [format "Branch %-8s %5d registers, %d clock gates, %d SRAMs, %d latches" $branch \
        [llength $registers($branch)] [llength $gates($branch)] [llength $srams($branch)] [llength $latches($branch)]]
}
set branches $used
foreach iterm $sinks {
    $iterm disconnect
}

# Registers behind each clock gate, as they stand before the tree
foreach branch $branches {
    foreach iterm $gates($branch) {
        set gate [$iterm getInst]
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                dict set gated [[$load getInst] getName] [$gate getName]
            }
        }
    }
}

# H-tree
# Each node's buffer stands midway between the clock pins of the tiles below
# it, on the trunk line, and a leaf's buffer stands right under its tile's
# pin. The port's own buffer drives the climb to the root. Repeaters every
# 72 um or less keep each wire short, because the global router takes the
# lower layers for part of a long clock wire and the halves of the tree
# would then part by tens of ps.
map_rows
set repeater_spacing 72.0
set tree_buffers {}
lassign [centre [[$block findBTerm clk] getBBox]] port_x
set port_y [expr {double([$core yMin]) / $dbu}]
set trunk_net [odb::dbNet_create $block clock_trunk]
lappend tree_buffers [add_buffer clock_port_buffer $trunk_buffer $clock_port_net $trunk_net $port_x $port_y]
set repeaters [expr {int(ceil(($trunk_y - $port_y) / $repeater_spacing)) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
    set net [odb::dbNet_create $block clock_trunk_$index]
    lappend tree_buffers [add_buffer clock_trunk_repeater_$index $trunk_buffer $trunk_net $net \
        $port_x [expr {$port_y + ($trunk_y - $port_y) * $index / ($repeaters + 1)}]]
    set trunk_net $net
}

proc build_node {input first last from_x} {
    global block pin_x tile trunk_y trunk_buffer tree_buffers node_net repeater_spacing
    set x 0.0
    for {set index $first} {$index <= $last} {incr index} {
        set x [expr {$x + $pin_x($index) / ($last - $first + 1)}]
    }
    set name [expr {$first == $last ? "clock_tile_$first" : "clock_tiles_${first}_$last"}]
    set repeaters [expr {max(0, int(ceil(abs($x - $from_x) / $repeater_spacing - 1e-6)) - 1)}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set net [odb::dbNet_create $block ${name}_wire_$index]
        lappend tree_buffers [add_buffer ${name}_repeater_$index $trunk_buffer $input $net \
            [expr {$from_x + ($x - $from_x) * $index / ($repeaters + 1)}] $trunk_y]
        set input $net
    }
    set net [odb::dbNet_create $block $name]
    lappend tree_buffers [add_buffer ${name}_buffer $trunk_buffer $input $net $x $trunk_y]
    set node_net($first,$last) $net
    if {$first == $last} {
        [$tile($first) findITerm clk] connect $net
        return
    }
    set middle [expr {($first + $last) / 2}]
    build_node $net $first $middle $x
    build_node $net [expr {$middle + 1}] $last $x
}
build_node $trunk_net 0 7 $port_x
foreach inst $tree_buffers {
    lassign [centre [$inst getBBox]] x y
    place_near $inst $x $y
    $inst setPlacementStatus FIRM
}

# Branches
# Each branch has a head net, on which the tree builder hangs the branch's
# registers, and a delay line from its node to that head. A tap is a pin
# that joins the line part way, counted in buffers from the node.
foreach branch $branches {
    if {$branch eq "stream"} {
        set branch_tiles($branch) {0 1 2 3 4 5 6 7}
    } elseif {[regexp {shared(\d)} $branch -> index]} {
        set branch_tiles($branch) [list [expr {2 * $index}] [expr {2 * $index + 1}]]
    } elseif {[regexp {server(\d)} $branch -> index]} {
        set branch_tiles($branch) [list [expr {4 * $index}] [expr {4 * $index + 1}] [expr {4 * $index + 2}] [expr {4 * $index + 3}]]
    } elseif {$branch eq "west"} {
        set branch_tiles($branch) 0
    } elseif {$branch eq "east"} {
        set branch_tiles($branch) 7
    } else {
        set branch_tiles($branch) [string range $branch 4 end]
    }
    set node_net($branch) $node_net([lindex $branch_tiles($branch) 0],[lindex $branch_tiles($branch) end])
    set head($branch) [odb::dbNet_create $block clock_$branch]
    foreach iterm $registers($branch) {
        $iterm connect $head($branch)
    }
    set node_driver [$node_net($branch) getFirstOutput]
    set line_start($branch) [centre [[$node_driver getInst] getBBox]]
    set chain($branch) {}
    set extension($branch) {}
    set taps($branch) {}
}

# The line from the node to the head, and the taps. The line stands by its
# node, and its last buffer is a strong one that drives the branch's tree.
# A tap beyond the head gets a few buffers of its own there.
proc build_line {branch count} {
    global block dbu delay_buffer tap_buffer clock_root_buffer chain extension taps node_net head line_start tap_driver
    foreach inst [concat $chain($branch) $extension($branch)] {
        set net [[$inst findITerm Y] getNet]
        release $inst
        odb::dbInst_destroy $inst
        if {$net ne $head($branch)} {
            odb::dbNet_destroy $net
        }
    }
    set chain($branch) {}
    set extension($branch) {}
    set nets [list $node_net($branch)]
    set drivers [list [[$node_net($branch) getFirstOutput] getInst]]
    lassign $line_start($branch) x y
    for {set index 1} {$index <= $count} {incr index} {
        if {$index == $count} {
            set output $head($branch)
            set master $clock_root_buffer
        } else {
            set output [odb::dbNet_create $block clock_${branch}_delay_$index]
            set master $delay_buffer
        }
        set buffer [add_buffer clock_${branch}_delay_$index $master [lindex $nets end] $output $x $y]
        place_near $buffer $x $y
        lappend chain($branch) $buffer
        lappend drivers $buffer
        lappend nets $output
    }

    # Each tap drives its pin through a buffer of its own, which keeps an
    # SRAM's 25 fF off the line. The tap's buffers stand by the line, not by
    # the pin: a pin can be 150 um away, and that wire on a BUFx2 of the line
    # made each step of the line 70 ps or more, so the balancing swung from
    # one round to the next instead of settling.
    set number 0
    foreach tap $taps($branch) {
        lassign $tap iterm position
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        set key [[$iterm getInst] getName]
        incr number
        if {$position <= $count} {
            set net [lindex $nets $position]
            dict set tap_driver $key [lindex $drivers $position]
        } else {
            set net $head($branch)
            for {set index 1} {$index <= $position - $count} {incr index} {
                set output [odb::dbNet_create $block clock_${branch}_tap_${number}_$index]
                set buffer [add_buffer clock_${branch}_tap_${number}_$index $delay_buffer $net $output $x $y]
                place_near $buffer $x $y
                lappend extension($branch) $buffer
                set net $output
            }
            dict set tap_driver $key $buffer
        }
        set output [odb::dbNet_create $block clock_${branch}_tap_$number]
        set buffer [add_buffer clock_${branch}_tap_$number $tap_buffer $net $output $x $y]
        place_near $buffer $x $y
        lappend extension($branch) $buffer

        # A pin far from the line gets a second buffer beside it, because the
        # tap alone reached 113 ps of clock slew at TT over 115 um.
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pin_x [expr {$pin_x / double($dbu)}]
        set pin_y [expr {$pin_y / double($dbu)}]
        if {abs($pin_x - $x) + abs($pin_y - $y) > 50.0} {
            set near [odb::dbNet_create $block clock_${branch}_tap_${number}_near]
            set buffer [add_buffer clock_${branch}_tap_${number}_pin $tap_buffer $output $near $pin_x $pin_y]
            place_near $buffer $pin_x $pin_y
            lappend extension($branch) $buffer
            set output $near
        }
        $iterm connect $output
    }
}

# pclk gets its own buffer at the port and a tree of its own
set apb_port_net [[$block findBTerm pclk] getNet]
set apb_net [odb::dbNet_create $block clock_apb]
foreach iterm [$apb_port_net getITerms] {
    $iterm disconnect
    $iterm connect $apb_net
}
lassign [centre [[$block findBTerm pclk] getBBox]] apb_port_x
lappend tree_buffers [add_buffer clock_apb_port_buffer $trunk_buffer $apb_port_net $apb_net \
    $apb_port_x [expr {double([$core yMin]) / $dbu}]]

# Port buffers
# Every input gets one, and every output that no buffer or inverter drives.
# insert_buffer crashes on a port load, so odb adds the output buffers, and
# each port takes a new net of its own name.
buffer_ports -inputs -buffer_cell $port_buffer
set outputs 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]]} continue
    set name output_buffer_[incr outputs]
    set same_name [$block findNet [$bterm getName]]
    if {$same_name ne "NULL"} {
        $same_name rename ${name}_input
    }
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
    lassign [centre [$bterm getBBox]] x y
    set x [expr {max(double([$core xMin]) / $dbu, min(double([$core xMax]) / $dbu - 1.0, $x))}]
    set y [expr {max(double([$core yMin]) / $dbu, min(double([$core yMax]) / $dbu - 1.0, $y))}]
    add_buffer $name $port_buffer $net $port_net $x $y
}
puts "Buffered $outputs outputs"

global_connect
detailed_placement
map_rows

# First guess: the tile's own latency, less about 200 ps for the branch's
# tree, at about 20 ps a buffer. Clock gates and SRAMs tap the line a few
# buffers before its head.
set insertion [tile_insertion slow]
set step 20.0
foreach branch $branches {
    set count [expr {max(2, int(round(($insertion - 200.0) / $step)))}]
    foreach iterm [concat $gates($branch) $srams($branch)] {
        lappend taps($branch) [list $iterm [expr {$count - 1}]]
    }
    foreach iterm $latches($branch) {
        lappend taps($branch) [list $iterm [expr {max(1, $count - 2)}]]
    }
    build_line $branch $count
}
puts [format "Tile latency from its view: %.1f ps at SS" $insertion]

# Leaf clusters
# A branch's registers spread over the strip, and its tree, too small for
# the builder's own sink clustering, left leaf buffers up to 60 um from
# their sinks (118 ps of clock slew at TT, one leaf at 228 ps of delay after
# global routing). So each branch's registers are first split into compact
# groups by halving along the longer side, and each group gets a leaf buffer
# at its centre. The builder then sees only these buffers, which keeps every
# register exactly one leaf below the branch's tree.
proc pin_spread {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc leaf_groups {iterms reach size} {
    lassign [pin_spread $iterms] width height
    if {($width + $height <= $reach && [llength $iterms] <= $size) || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set keyed [lmap iterm $iterms {list [lindex [$iterm getAvgXY] $index] $iterm}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [leaf_groups [lrange $sorted 0 $middle-1] $reach $size] \
        [leaf_groups [lrange $sorted $middle end] $reach $size]]
}

set leaf_count 0
foreach branch $branches {
    if {![info exists head($branch)]} continue
    set number 0
    foreach group [leaf_groups $registers($branch) [expr {24 * $dbu}] 16] {
        set name clock_${branch}_leaf_[incr number]
        set output [odb::dbNet_create $block ${name}_net]
        set x 0.0
        set y 0.0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found load_x load_y
            set x [expr {$x + $load_x / double($dbu) / [llength $group]}]
            set y [expr {$y + $load_y / double($dbu) / [llength $group]}]
            $iterm disconnect
            $iterm connect $output
        }
        add_buffer $name $leaf_buffer $head($branch) $output $x $y
    }
    incr leaf_count $number
}
puts "Clustered the branches' registers under $leaf_count leaf buffers"
detailed_placement

# Register trees
# The builder sees only the branch heads, the gated nets and pclk, so the
# H-tree and the delay lines stay as they are.
set tree_nets [list clock_apb]
foreach branch $branches {
    lappend tree_nets [$head($branch) getName]
    foreach iterm $gates($branch) {
        lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -balance_levels

# The tree builder can copy a head's driver for one cluster of the branch's
# sinks. The copy shares the driver's input, which is a net of the delay
# line, so it would lose its input when the line is built again:
# clone_1_clock_west_delay_2 once left 65 collector registers unclocked.
# Such a copy is fed from the head net instead, so its registers come one
# buffer after the rest of the branch, and the line leaves it alone.
foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> original]} continue
    set source [$block findInst $original]
    if {$source eq "NULL"} {
        error "[$inst getName] copies no cell of this design"
    }
    set head_net [[$source findITerm Y] getNet]
    if {![regexp {^clock_[a-z]+\d?(_\d)?$} [$head_net getName]]} continue
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $head_net
    puts "Fed [$inst getName] from [$head_net getName]"
}

# Spread tree buffers
# The builder's tree above the leaf buffers once left a buffer of weight
# server 1's branch 110 um from its farthest leaves, which came 140 ps late
# at SS. A tree buffer whose loads spread over more than 60 um (width plus
# height) is split: its loads are halved along the longer side, and the far
# half gets a copy of the buffer at its centre, fed from the same net.
set split 1
set copies 0
while {$split} {
    set split 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ni $clock_buffers} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
        lassign [pin_spread $loads] width height
        if {$width + $height <= 60 * $dbu || [llength $loads] < 2} continue
        set index [expr {$width >= $height ? 1 : 2}]
        set keyed [lmap iterm $loads {list [lindex [$iterm getAvgXY] $index] $iterm}]
        set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
        set middle [expr {[llength $sorted] / 2}]
        set halves [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]]
        set own [lindex [centre [$inst getBBox]] [expr {$index - 1}]]
        set offsets {}
        foreach half $halves {
            set sum 0.0
            foreach iterm $half {
                set sum [expr {$sum + [lindex [$iterm getAvgXY] $index] / double($dbu)}]
            }
            lappend offsets [expr {abs($sum / [llength $half] - $own)}]
        }
        set far [lindex $halves [expr {[lindex $offsets 1] > [lindex $offsets 0] ? 1 : 0}]]
        set name [free_name [$inst getName]_split]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set x 0.0
        set y 0.0
        foreach iterm $far {
            lassign [$iterm getAvgXY] found load_x load_y
            set x [expr {$x + $load_x / double($dbu) / [llength $far]}]
            set y [expr {$y + $load_y / double($dbu) / [llength $far]}]
            $iterm disconnect
            $iterm connect $net
        }
        add_buffer $name [[$inst getMaster] getName] [[$inst findITerm A] getNet] $net $x $y
        incr copies
        set split 1
    }
}
puts "Split $copies spread tree buffers"

detailed_placement
map_rows

global_connect

set_propagated_clock [all_clocks]

# Delay lines
# Each round measures at SS where the branch's registers, gated registers
# and SRAMs stand against the tiles' registers, then sets the line's length
# and its taps. The tiles' registers are taken at their clock pin's arrival
# plus the latency that their view gives.
foreach branch $branches {
    foreach iterm $registers($branch) {
        dict set group_of [[$iterm getInst] getName] $branch
    }
}

proc balance {rounds} {
    global branches registers gated group_of branch_tiles tile insertion port_clock_lead chain node_net taps \
        tap_driver sram_clock_lead branch_target line_start_time line_end_time line_step tap_time tap_wire
    for {set round 1} {$round <= $rounds} {incr round} {

        estimate_parasitics -placement
        set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
        set branch_arrivals {}
        set gated_arrivals {}
        dict for {pin by_corner} $latencies {
            set name [[sta::sta_to_db_inst [$pin instance]] getName]
            set time [sta::time_sta_ui [dict get $by_corner slow]]
            if {[dict exists $gated $name]} {
                dict lappend gated_arrivals [dict get $gated $name] $time
            } elseif {[dict exists $group_of $name]} {
                dict lappend branch_arrivals [dict get $group_of $name] $time
            }
        }

        # Every target and tap is measured before any line is built again,
        # because a rebuilt line leaves its node's net without parasitics.
        foreach branch $branches {
            set target 0.0
            foreach index $branch_tiles($branch) {
                set target [expr {$target + [pin_arrival $tile($index) clk] / [llength $branch_tiles($branch)]}]
            }
            set target [expr {$target + $insertion}]
            if {$branch in {west stream}} {
                set target [expr {$target - $port_clock_lead}]
            }
            set branch_target($branch) $target
            set count [llength $chain($branch)]
            set line_start_time($branch) [pin_arrival [[$node_net($branch) getFirstOutput] getInst] Y]
            set line_end_time($branch) [pin_arrival [lindex $chain($branch) end] Y]
            set line_step($branch) 20.0
            if {$count > 1} {
                set line_step($branch) [expr {min(40.0, max(8.0, ([pin_arrival [lindex $chain($branch) end-1] Y] - $line_start_time($branch)) / ($count - 1)))}]
            }
            foreach tap $taps($branch) {
                lassign $tap iterm position
                set inst [$iterm getInst]
                set tap_time([$inst getName]) [pin_arrival $inst [[$iterm getMTerm] getName]]
                if {[string match DLL* [[$inst getMaster] getName]]} {
                    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0] fall 1]
                    set tap_time([$inst getName]) [sta::time_sta_ui [dict get $arrivals clk slow]]
                }
                set tap_wire([$inst getName]) [expr {$tap_time([$inst getName]) - [pin_arrival [dict get $tap_driver [$inst getName]] Y]}]
            }
        }

        set settled 1
        puts "Round $round: branch, line length, target, registers' mean, error, earliest, latest (ps at SS)"
        foreach branch $branches {
            set target $branch_target($branch)

            # The line's buffers take a step each, and its last one drives the
            # branch's tree, which takes the rest.
            set count [llength $chain($branch)]
            set start $line_start_time($branch)
            set end $line_end_time($branch)
            set step $line_step($branch)
            set head_delay [expr {$end - $start - ($count - 1) * $step}]
            set values [lsort -real [dict get $branch_arrivals $branch]]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts [format "  %-8s %3d %7.1f %7.1f %6.1f %7.1f %7.1f" $branch $count $target $mean \
                [expr {$mean - $target}] [lindex $values 0] [lindex $values end]]
            set new_count [expr {max(1, $count + int(round(($target - $mean) / $step)))}]
            set changed [expr {$new_count != $count}]
            set new_end [expr {$end + ($new_count - $count) * $step}]

            # Taps: clock gates by their gated registers, SRAMs by their lead.
            # A tap before the head is reached in steps from the node, and one
            # beyond it in steps from the head.
            set new_taps {}
            foreach tap $taps($branch) {
                lassign $tap iterm position
                set inst [$iterm getInst]
                set pin_time $tap_time([$inst getName])
                if {[string match DLL* [[$inst getMaster] getName]]} {
                    set wanted $target
                } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                    set values [dict get $gated_arrivals [$inst getName]]
                    set behind [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $pin_time}]
                    set wanted [expr {$target - $behind}]
                } else {
                    set wanted [expr {$target - $sram_clock_lead}]
                }
                set wire $tap_wire([$inst getName])
                set at_tap [expr {$wanted - $wire}]
                if {$at_tap < $new_end - $step / 2} {
                    set new_position [expr {max(1, min($new_count - 1, int(round(($at_tap - $start) / $step))))}]
                } else {
                    set new_position [expr {$new_count + max(0, int(round(($at_tap - $new_end) / $step)))}]
                }
                puts [format "    %-60s tap %3d -> %3d, error %6.1f" [$inst getName] $position $new_position \
                    [expr {$pin_time - $wanted}]]
                if {$new_position != $position} {
                    set changed 1
                }
                lappend new_taps [list $iterm $new_position]
            }
            set taps($branch) $new_taps
            if {$changed} {
                set settled 0
                build_line $branch $new_count
            }
        }
        if {$settled} break
    }
}

# The routed tree is evened again at global routing.
balance 6
global_connect
detailed_placement

# Port budgets count from the tree's mean arrival from here on. The
# constraints are read only now, because an input delay that names a
# reference register can't be set again in the same session.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
top_clock_figures cts_built

# Repair
# Setup closes at SS and hold at SS and FF. The margins cover the step from
# the placement estimate to extracted wires.
repair_design
# Gate cloning once copied a delay line's last buffer and left the copy's
# input open, with 65 registers behind it, so it is turned off here.
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_hold -hold_margin $hold_margin -max_buffer_percent 40 -skip_gate_cloning
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
top_clock_figures cts

write_db $build/$::env(STAGE_OUT).odb
