# Top settings shared by the stages from the clock tree on

# Clock tree
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and
# above, so its estimate is taken from M5 (19 ohm/um).
set_wire_rc -clock -layer M5
set trunk_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
# A tap stands by its delay line and drives one clock gate or SRAM up to
# about 110 um away, which a BUFx4 did with 125 ps of slew at SS.
set tap_buffer BUFx8_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set leaf_buffer BUFx4_ASAP7_75t_L
set clock_root_buffer BUFx8_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_L

# An SRAM's pins need 50 ps of hold, so its clock comes this much ahead of
# the registers that drive it (ps, at SS). The lead counts in full against
# the 100 ps skew, which the specification shares out in its clocking
# section, and hold buffers on the SRAM inputs cover the rest at FF.
set sram_clock_lead 45

# The registers that take an input port come this much ahead of the tiles'
# registers, so that the input's hold, counted from the mean arrival, is met
# without buffers (ps, at SS).
set port_clock_lead 20

# Routing
# M1 takes few wires beside the cells' pins and rails. M8 and M9 carry only
# the grid.
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M1 0.8
set_global_routing_layer_adjustment M2-M7 0.25

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021), so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

# Repair
# The hold buffers (HB*) fall under the platform's ban on *xp* cells, but
# they mend a hold miss in about half as many cells as plain buffers, so
# they are freed for hold repair only. Freed for every repair, one became a
# load-splitting buffer on the worst setup path (130.6 ps at 256 ps slew).
set setup_margin 10
set hold_margin 10

proc repair_hold {args} {
    set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    unset_dont_use $hold_cells
    repair_timing -hold {*}$args
    set_dont_use $hold_cells
}

# Routing after an ECO
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Clock nets that keep their wires lose their guides and clock rules, so
# that detailed routing leaves those wires as they are
proc keep_clock_wires {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            $net clearGuides
            $net setNonDefaultRule NULL
        }
    }
}

# Fill
# Each gap takes the threshold flavour of its neighbours, so both flavours
# that repair uses are listed.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
