# Cribyn-EID tile constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Sign-off names the mode (func or shift). The flow leaves it unset, times the
# func period and keeps the test pins free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}

# clk
set clk_period 891
if {$mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test pins
if {$mode eq "func"} {
    # Functional mode holds scan shift and test bypasses off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$mode eq "shift"} {
    # Shift mode holds scan shift and test bypasses on
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}
if {$mode eq "flow"} {
    # The test pins change only while clk runs at the 10 ns shift period, so
    # the flow gives their setup that period and keeps their hold checks.
    set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# Port drivers and loads
# Timing views are written without input drivers, because write_timing_model
# would add the clock driver's delay to every arc.
if {![info exists ::eid_timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets
# A side given a share of the cycle sees a port delay of 891 - 27 - share,
# because the timer takes the setup uncertainty off every path: 40% on each
# side of the south edge, 50% for the receiving side of a channel crossing
# and 10% for the sending side. Shift runs clk at 10 ns and gives every port
# 35% of it.
if {$mode eq "shift"} {
    set south_budget 3500
    set channel_in_budget 3500
    set channel_out_budget 3500
    set scan_budget 3500
} else {
    set south_budget 508
    set channel_in_budget 418
    set channel_out_budget 775
    set scan_budget 312
}

# A neighbour tile's clock can arrive this early against ours, because the
# two paths part at the top's H-tree and run through separate tile trees.
set neighbour_lead 70
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"} {
    set neighbour_lead 50
}

set outside [at_mean_arrival clk]

# South edge, registered in the strip and in the tile
set south_inputs [get_ports {rst_n seed_valid seed_param[*] win_valid win_data[*] wgt_valid wgt_data[*] cfg_et_bound[*]}]
set_input_delay {*}$outside -max $south_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set south_outputs [get_ports {tile_ready wgt_req wgt_bin[*]}]
set_output_delay {*}$outside -max $south_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Channel inputs from the neighbours' edge flops
set channel_inputs [get_ports {bus_in_valid bus_in_data[*] res_in_valid res_in_data[*]}]
set_input_delay {*}$outside -max $channel_in_budget $channel_inputs
set_input_delay {*}$outside -min -$neighbour_lead $channel_inputs

# Channel outputs from our own edge flops
set channel_outputs [get_ports {bus_out_valid bus_out_data[*] res_out_valid res_out_data[*]}]
set_output_delay {*}$outside -max $channel_out_budget $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
