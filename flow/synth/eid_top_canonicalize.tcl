# The tile is a hardened block here, and a Verilog reader of the netlist
# takes no parameter on its instances, so the default LANES is dropped.
setparam -unset LANES t:eid_tile
