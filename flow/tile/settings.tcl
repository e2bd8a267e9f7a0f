# Tile settings shared by the stages from the clock tree on

# Clock tree
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 to M6, so its estimate is taken from M5 (19 ohm/um).
set_wire_rc -clock -layer M5
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# Routing
# M1 carries only the cells' pins. Nothing is routed above M6, so that the
# top can cross the tiles on M7.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Repair
# The HB delay cells are freed for hold repair, although the platform bars
# them with every other *xp* cell. The channel inputs need about 80 ps of
# hold delay each, and with BUFx2 alone the repair took 40% more cells.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
# Hold repair keeps the setup margin too. Without it, delay cells stacked on
# the south inputs left them 4 ps short at sign-off.
set setup_margin 20
set hold_margin 10
