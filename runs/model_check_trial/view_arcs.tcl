# Trial: tile port arcs with the derates, the port transition and the clock pin transition, one corner per session

# Run from the repository like the views stage, for example:
#   FLOW_DIR=flow LEVEL=eid_tile BUILD_DIR=build/eid_tile SDC_FILE=constraints/eid_tile.sdc \
#   CORNERS=slow ARC_FILE=build/view_arcs/slow.txt openroad -no_init -exit runs/model_check_trial/view_arcs.tcl
set ::eid_timing_view 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
read_db $build/6_final.odb
read_spef $build/6_final.spef
read_sdc $::env(SDC_FILE)
prepare_design
set out [open $::env(ARC_FILE) w]

# Each input is timed alone from a virtual clock, so the margin comes out as
# write_timing_model takes it: data delay less clock delay plus the library check.
set period [get_property [get_clocks clk] period]
create_clock -name model_input -period $period
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
        lappend inputs $port
    }
}
set outputs [all_outputs]

# Derates of the tile's SDC, put back after the nominal launch times
proc derates {} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -late -net_delay 1.05
}

# Setup and hold margin of every input, derated
proc margins {tag} {
    global inputs out
    foreach edge {rise fall} {
        foreach port $inputs {
            set_input_delay -add_delay -$edge 0 -clock model_input $port
            foreach side {max min} {
                set worst ""
                foreach path_end [find_timing_paths -from [get_clocks model_input] -through $port -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1] {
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
                    puts $out [format "in %s %s %s %s %.5f" $tag [get_full_name $port] $edge $side $worst]
                }
            }
            unset_input_delay -$edge -clock model_input $port
        }
    }
}

# Late and early launch of every output from a tile register, nominal
proc launches {tag} {
    global out outputs
    foreach port $outputs {
        foreach edge {rise fall} {
            foreach side {max min} {
                foreach path_end [find_timing_paths -${edge}_to $port -path_delay $side \
                    -group_path_count 50 -endpoint_path_count 50] {
                    set start [get_full_name [[[$path_end path] start_path] pin]]
                    if {[string first / $start] >= 0} {
                        puts $out [format "out %s %s %s %s %.5f" $tag [get_full_name $port] $edge $side \
                            [sta::time_sta_ui [$path_end data_arrival_time]]]
                        break
                    }
                }
            }
        }
    }
}

foreach clock_slew {1 20 40} {
    set_input_transition $clock_slew [get_ports clk]
    derates
    foreach slew {1 25 75 150 300} {
        set_input_transition $slew $inputs
        margins derated_${clock_slew}_$slew
    }
    set_input_transition 0 $inputs

    unset_timing_derate
    foreach load {0.72 1.44 2.88 5.76 11.52 23.04 46.08 92.16} {
        set_load $load $outputs
        launches nominal_${clock_slew}_$load
    }
}
close $out
