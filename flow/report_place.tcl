# Placed timing, area and the worst paths, in the sign-off's func mode

set ::env(MODE) func
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_IN)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]

# Area
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts $report "Placed cells        $cells"
puts $report [format "SLVT cells          %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "Cell area           %.1f um2" $cell_area]
puts $report [format "Core area           %.1f um2" $core_area]
puts $report [format "Utilization         %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Placement overflow, the last of global placement's iterations
set overflow ?
set congestion ?
set log [open $build/logs/3_1_global_place.log]
foreach line [split [read $log] \n] {
    regexp {^\s+\d+ \|\s+([\d.]+) \|} $line -> overflow
    regexp {GPL-1005\] Routability final weighted congestion: ([\d.]+)} $line -> congestion
}
close $log
puts $report "Placement overflow  $overflow"
puts $report "Routing congestion  $congestion (weighted, at global placement)"

# Timing
puts $report ""
puts $report [format "Setup WNS (SS)      %.1f ps" [worst_slack -max -corner slow]]
puts $report [format "Setup TNS (SS)      %.1f ps" [total_negative_slack -max -corner slow]]
puts $report [format "Hold WNS (SS)       %.1f ps" [worst_slack -min -corner slow]]
puts $report [format "Hold WNS (FF)       %.1f ps" [worst_slack -min -corner fast]]
puts $report [format "Hold TNS (FF)       %.1f ps" [total_negative_slack -min -corner fast]]

# Worst setup paths
puts $report ""
puts $report "Worst setup paths at SS (slack, logic levels, start, end)"
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
    # Cells with both an input and an output on the path, less the launching flop
    set seen {}
    set levels 0
    foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $seen $name]} {
            incr levels
        }
        dict set seen $name 1
    }
    set start [[[$path path] start_path] pin]
    if {![$start is_top_level_port]} {
        incr levels -1
        set start [$start instance]
    }
    puts $report [format "%8.1f %3d  %s -> %s" [sta::time_sta_ui [$path slack]] $levels \
        [get_full_name $start] [get_full_name [$path pin]]]
}

# Worst paths in full, for the log
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

# Global routing estimate on the spec's signal layers
set top_layer [expr {$::env(LEVEL) eq "eid_top" ? "M7" : "M6"}]
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
utl::teeStringBegin
global_route -allow_congestion -verbose
set routing [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $routing -> usage horizontal vertical overflow]} {
    error "global routing gave no congestion report"
}
puts $report ""
puts $report "Global routing      $usage% of M2 to $top_layer used, overflow $overflow"
close $report

