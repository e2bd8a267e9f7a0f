# Top fill, final database, netlist and parasitics

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/clock_figures.tcl
read_db $build/$::env(STAGE_IN).odb
prepare_design
source $::env(FLOW_DIR)/top/settings.tcl

# Fill
# Plain fillers close every gap in every row. Decaps are left out because
# their M1 shapes could break spacing to routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Final layout and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
# The cells go by master name, as in the tile. Given as Liberty cells, the
# tap and filler masters matched nothing, and the netlist kept 978,748
# unconnected instances.
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/6_final.v

# Extracted parasitics, read for each corner before the constraints, so
# that the port budgets count from the extracted tree as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
top_clock_figures final
