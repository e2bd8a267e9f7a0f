# Port arcs of a timing view, measured on the final layout, one corner per session

set ::eid_timing_view 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

read_db $build/$::env(STAGE_IN).odb
read_spef $build/$::env(STAGE_IN).spef
read_sdc $::env(SDC_FILE)
prepare_design

set corner [lindex $corners 0]
set arcs [open $build/views/$::env(LEVEL)_$corner.arcs w]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
set clock_slews {1 20 40}
set input_slews {1 25 75 150 300}
set loads {0.72 1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# Setup and hold at the inputs
# Each input is timed alone from an ideal virtual clock, so that the margin
# comes out as write_timing_model takes it (data delay less clock delay plus
# the library check). The SDC's derates stay on, because the parent never
# derates a check arc.
create_clock -name model_input -period [get_property [get_clocks clk] period]
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach input_slew $input_slews {
        set_input_transition $input_slew $inputs
        foreach edge {rise fall} {
            foreach port $inputs {
                set_input_delay -add_delay -$edge 0 -clock model_input $port
                foreach side {max min} {
                    set worst ""
                    foreach path_end [find_timing_paths -from [get_clocks model_input] -through $port \
                        -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
                        set clock [sta::time_sta_ui [$path_end target_clk_delay]]
                        set check [sta::time_sta_ui [$path_end margin]]
                        if {$side eq "max"} {
                            set margin [expr {$arrival - $clock + $check}]
                        } else {
                            set margin [expr {$clock - $arrival + $check}]
                        }
                        if {$worst eq "" || $margin > $worst} {
                            set worst $margin
                        }
                    }
                    if {$worst ne ""} {
                        puts $arcs [format "check %s %s %s %s %s %.5f" [get_full_name $port] $edge $side \
                            $clock_slew $input_slew $worst]
                    }
                }
                unset_input_delay -$edge -clock model_input $port
            }
        }
    }
}
set_input_transition 0 $inputs

# Late and early launch at the outputs
# Nominal delays, because the parent derates the view's launch arcs as cells.
# The first of the worst paths that starts at a register is taken, which
# skips feed-throughs from an input. The parasitics are read again after
# each load, because a set_load on a port net that has already been reduced
# keeps the old reduction up to some load and drops the net's wire beyond.
unset_timing_derate
foreach load $loads {
    set_load $load $outputs
    read_spef $build/$::env(STAGE_IN).spef
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew [get_ports clk]
        foreach port $outputs {
            foreach edge {rise fall} {
                foreach side {max min} {
                    foreach path_end [find_timing_paths -${edge}_to $port -path_delay $side \
                        -group_path_count 50 -endpoint_path_count 50] {
                        set start [get_full_name [[[$path_end path] start_path] pin]]
                        if {[string first / $start] >= 0} {
                            puts $arcs [format "launch %s %s %s %s %s %.5f" [get_full_name $port] $edge $side \
                                $clock_slew $load [sta::time_sta_ui [$path_end data_arrival_time]]]
                            break
                        }
                    }
                }
            }
        }
    }
}
close $arcs
