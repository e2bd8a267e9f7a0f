# Full route after an incremental session: stops with vector::_M_range_check
source load.tcl
global_route -start_incremental
strip_signal_wires
global_route -end_incremental
puts "end_incremental done"
global_route -resistance_aware
puts "full route done"
