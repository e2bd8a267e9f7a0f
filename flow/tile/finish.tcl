# Tile fill, final database, netlist and parasitics

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/tile/stage_procs.tcl
read_db $build/$::env(STAGE_IN).odb
prepare_design

# Fill
# Plain fillers close every gap in every row, each of its neighbours'
# threshold flavour. Decaps are left out because their M1 shapes could break
# spacing to routed wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Final layout and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/6_final.v

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
stage_report final
