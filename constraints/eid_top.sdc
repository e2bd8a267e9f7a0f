# Cribyn-EID top constraints (ps, fF)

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

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# clk and pclk crossings
# Register values and status cross by toggle handshakes whose data stays
# still for at least two destination cycles. We bound every crossing path to
# one clk period instead of timing it against either clock.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 891
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 891
# Crossings have no hold relation, since the two clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# Both resets are released through three-flop synchronizers. We bound the
# path from each pin to one clk period instead of timing it against a clock.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 891
# An asynchronous reset pin has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# Budgets
# Shift runs clk at 10 ns and gives every clk port 35% of it
if {$mode eq "shift"} {
    set stream_budget 3500
    set seed_budget 3500
    set bus_in_budget 3500
    set bus_out_budget 3500
    set result_budget 3500
    set scan_budget 3500
} else {
    set stream_budget 445
    set seed_budget 320
    set bus_in_budget 400
    set bus_out_budget 355
    set result_budget 355
    set scan_budget 312
}
set apb_budget 4000
set apb_scan_budget 3500

set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Cell stream
set stream_inputs [get_ports {cs_valid cs_sof cs_event[*] cs_data[*]}]
set_input_delay {*}$outside -max $stream_budget $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $stream_budget [get_ports cs_ready]
set_output_delay {*}$outside -min 0 [get_ports cs_ready]

# Seeds
set seed_inputs [get_ports {seed_valid seed_data[*]}]
set_input_delay {*}$outside -max $seed_budget $seed_inputs
set_input_delay {*}$outside -min 0 $seed_inputs
set_output_delay {*}$outside -max $seed_budget [get_ports seed_ready]
set_output_delay {*}$outside -min 0 [get_ports seed_ready]

# Results
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Link bus
set bus_inputs [get_ports {bus_in_valid bus_in_data[*]}]
set_input_delay {*}$outside -max $bus_in_budget $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set bus_outputs [get_ports {bus_out_valid bus_out_data[*]}]
set_output_delay {*}$outside -max $bus_out_budget $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan
# Chains 0 to 7 shift on clk and chain 8 on pclk
set scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]
