# Tile port buffers, clock tree and timing repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/stage_procs.tcl
load_stage $::env(STAGE_IN)
source $::env(FLOW_DIR)/tile/settings.tcl

set block [ord::get_db_block]

# Port buffers
# Sign-off wants a buffer between every port and the logic. Inputs all get
# one. Outputs already driven by a buffer or inverter keep it, because the
# link bus outputs have no time for a second cell, so only the scan outputs
# get one here. insert_buffer crashes on a port load, so odb does it, and
# the port takes a new net of its own name.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L

set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core_bottom [[$block getCoreArea] yMin]
set outputs 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue

    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $port_buffer "output_buffer_[incr outputs]"]
    set port_net [odb::dbNet_create $block $name]
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [[$bterm getBBox] xMin] $core_bottom
    $buffer setPlacementStatus PLACED
}
global_connect
puts "Buffered $outputs outputs"
detailed_placement

# Clock tree
# The clock gates stay in the tree, each with its own subtree below.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets

# Edge stages
# The link bus and result flops drive their ports through one inverter in
# the sending tile's 10% of the cycle, which leaves no room for the 5%
# derates on a clock path that is not shared with the mean register. Their
# leaf buffers are fed from one level up the tree, which clocks them about
# 20 ps before the mean.
set edge_leaves {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(bus_out_|res_out_)} [$bterm getName]]} continue
    set flop [[[$bterm getNet] getFirstOutput] getInst]
    if {![string match SDFH* [[$flop getMaster] getName]]} {
        set flop [[[[$flop findITerm A] getNet] getFirstOutput] getInst]
    }
    dict set edge_leaves [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst] 1
}
foreach leaf [dict keys $edge_leaves] {
    set parent [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$parent getMaster] getName]]} {
        error "leaf [$leaf getName] of an edge stage hangs on [$parent getName], not a buffer"
    }
    [$leaf findITerm A] connect [[$parent findITerm A] getNet]
}
puts "Moved [dict size $edge_leaves] leaf buffers of the edge stages one level up"
detailed_placement

# Gated and shallow branches
# The builder balances neither the gated subtrees against the free registers'
# tree nor the three- and four-level paths within that tree, which left 60 ps
# between the earliest and latest registers. Delay buffers ahead of the clock
# gates, and then ahead of the leaves, bring each group up towards the 86th
# percentile of the arrivals. The latest registers keep their clock, so the
# insertion delay stays where it was. The edge leaves keep their 20 ps lead.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_step 18.0
set times [register_arrivals]
set values [lsort -real [dict values $times]]
set target [lindex $values [expr {int(0.86 * [llength $values])}]]
foreach kind {gate leaf leaf} {
    set inserted 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$kind eq "gate" ? ![string match ICG* $master] : ![is_leaf $inst]} continue
        set arrivals [registers_below $inst $times]
        if {![llength $arrivals]} continue
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set goal [expr {[dict exists $edge_leaves $inst] ? $target - 20.0 : $target}]
        set count [expr {int(floor(($goal - $mean) / $delay_step + 0.4))}]
        for {set index 0} {$index < $count} {incr index} {
            delay_ahead $inst
            incr inserted
        }
    }
    puts [format "Added %d delay buffers ahead of the %s cells, towards %.1f ps" $inserted $kind $target]
    estimate_parasitics -placement
    set times [register_arrivals]
}
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again with the tree complete and its wires estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
stage_report cts_built

# Repair
# Setup closes at SS, hold at SS and FF. The margins cover the step from the
# placement estimate to extracted wires.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
mend_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report cts

write_db $build/$::env(STAGE_OUT).odb
