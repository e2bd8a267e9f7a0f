# The same full route with no incremental session: finishes
source load.tcl
strip_signal_wires
global_route -resistance_aware
puts "full route done"
