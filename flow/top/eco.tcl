# Top ECO on the routed database: slew, capacitance and timing on the
# extracted wires, then routing of the nets that changed

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/clock_figures.tcl
source $::env(FLOW_DIR)/top/clock_balance.tcl
read_db $build/$::env(STAGE_IN).odb
prepare_design
source $::env(FLOW_DIR)/top/settings.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Extracted parasitics
# They are read for each corner before the constraints, so that the port
# budgets count from the extracted tree, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/objects
write_spef $build/objects/eco_start.spef
foreach corner $corners {
    read_spef -corner $corner $build/objects/eco_start.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
top_clock_figures eco_start

# Cells as routed
# They are locked, so that detailed placement moves only what the repair
# adds or resizes. The clock tree is left alone.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Repair
# Routing again along the guides moves the repaired paths by some ps, the
# clock's leaves too, so the repairs keep margins. With none, a routed top
# repaired to +0.2 ps of setup came back at -6.7 ps. With 10 ps of setup and
# 12 ps of hold margin, setup came back at +13.2 ps, but three SRAM data
# inputs that the repair had left at +12 ps of hold or more came back at -8.7 ps at
# FF with no cell changed on their paths, so hold keeps 20 ps.
global_route -start_incremental

# Clock nets over the slew limit
# repair_design leaves the clock tree alone, and the tree builder can hang a
# register that the placer put far from its branch on a long wire: a leaf
# buffer 166 um from its driver read 440 ps of slew once extracted, against
# 136 ps on the placement estimate. So on extracted wires, a tree buffer
# whose loads come within 10% of the limit takes the next
# stronger buffer, and its loads more than 60 um away get a buffer of their
# own halfway along.
set limit [expr {[sta::max_slew_check_limit] * 0.9}]
set stronger {
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}

# Tree cells, from the port down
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

set resized 0
set added 0
foreach inst $cells {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} continue
    set net [$output getNet]
    set slow {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        if {$slew > $limit} {
            lappend slow $iterm
            set worst [expr {max($worst, $slew)}]
        }
    }
    if {![llength $slow]} continue

    set master [[$inst getMaster] getName]
    set action "kept $master"
    if {[dict exists $stronger $master]} {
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
        if {abs($x - $driver_x) + abs($y - $driver_y) > 60 * $dbu} {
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
puts "Clock slew repair: $resized drivers resized, $added buffers added"

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_gate_cloning
repair_timing -hold -hold_margin 20 -setup_margin 5 -skip_gate_cloning

# Hold buffers are weak, and one run's left slews of up to 490 ps on the
# long feeder address wires that they drove. Nets that the repairs made have
# no extracted parasitics in this session, so slew and load are repaired
# once more on the placement estimate of every net.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# A resized cell may now overlap its locked neighbour (an INVx3 over a scan
# flop in one run), so resized cells are released to the legalizer too.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"
        && [lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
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

# Routing
# Routed wires left in place are routed a second time on top by the
# detailed router (433,000 violations in a trial), so when the repair
# changed anything, every signal wire is taken off and the design is routed
# again along its guides. Only the changed nets get new guides.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
puts "ECO: $changed cells added, moved or resized"
if {$changed == 0} {
    global_route -end_incremental
    write_db $build/$::env(STAGE_OUT).odb
    exit
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/reports/eco_antennas.txt

write_db $build/$::env(STAGE_OUT).odb
