# Both levels linked flat in one sta session, with each copy's parasitics

set platform $::env(FLOW_HOME)/platforms/asap7
set scratch build/own_checks
file mkdir $scratch/liberty

# An input file from the environment, or its default; a missing file fails
proc input_file {name default} {
    set path $default
    if {[info exists ::env($name)]} {
        set path $::env($name)
    }
    if {![file readable $path]} {
        puts "FAIL  input: $name ($path) does not exist"
        exit 1
    }
    puts "input $name = $path"
    return $path
}

set tile_netlist [input_file TILE_NETLIST build/signoff/eid_tile/layout/final.v]
set top_netlist [input_file TOP_NETLIST build/signoff/eid_top/layout/final.v]
set spef [dict create]
foreach corner {slow fast} signoff_name {SS FF} {
    set upper [string toupper $corner]
    dict set spef eid_tile $corner [input_file TILE_SPEF_$upper build/signoff/eid_tile/parasitics/$signoff_name.spef]
    dict set spef eid_top $corner [input_file TOP_SPEF_$upper build/signoff/eid_top/parasitics/$signoff_name.spef]
}

# Liberty, as the flow reads it
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift mode. The SEQ views are
# therefore read from a copy without the condition on the ICG's falling arc.
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach vt {L R SL} {
        foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $family _] name date
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${process}_nldm_${date}.lib.gz
        }

        set name asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        set source [open $platform/lib/NLDM/$name]
        set text [read $source]
        close $source
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count == 0} {
            puts "FAIL  liberty: no ICG arc to mend in $name"
            exit 1
        }
        set target [open $scratch/liberty/$name w]
        puts -nonewline $target $text
        close $target
        read_liberty -corner $corner $scratch/liberty/$name
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# Netlists
# The tile's own netlist stands in for its Liberty view, so every path runs
# through the tile's cells.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design eid_top
set tiles {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "eid_tile"} {
        lappend tiles [get_full_name $instance]
    }
}
if {[llength $tiles] != 8} {
    puts "FAIL  netlist: [llength $tiles] instances of eid_tile in eid_top, 8 expected"
    exit 1
}
set tiles [lsort -dictionary $tiles]

# Parasitics
# A read that names a corner replaces that corner's parasitics, so only the
# first one does. The others add to it by its name, which is the corner's.
foreach corner {slow fast} {
    read_spef -corner $corner [dict get $spef eid_top $corner]
    foreach tile $tiles {
        read_spef -name $corner -path $tile [dict get $spef eid_tile $corner]
    }
}

# A file read onto the wrong instance leaves its nets bare without an error,
# and so does a net that routing left open. Outputs that drive nothing (the
# tree's dummy loads, unused bits) carry no parasitics and are not counted.
# A few nets that leave a tile and come back into it are only partly joined,
# hence the small allowance for partial ones. A loaded driver with no
# parasitics at all fails: in one build an open clock net of 13 flops passed
# the clock report under the old shared allowance.
set cells [llength [get_cells -hierarchical *]]
set allowed [expr {$cells / 1000}]
foreach corner {slow fast} {
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
        -> listed names partial]} {
        puts "FAIL  parasitics: no annotation report for $corner"
        exit 1
    }

    set bare 0
    foreach name [split $names \n] {
        set name [string trim $name]
        if {$name eq ""} continue
        set driver [sta::find_pin $name]
        if {$driver eq "NULL"} {
            incr bare
            continue
        }
        set pins [$driver connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {$pin ne $driver && [$pin is_load]} {
                incr bare
                break
            }
        }
        $pins finish
    }
    set line "$bare loaded drivers without parasitics and $partial with some loads missing at $corner"
    if {$bare > 0 || $partial > $allowed} {
        puts "FAIL  parasitics: $line (none allowed without, $allowed partial allowed)"
        exit 1
    }
    puts "parasitics: $line, of $cells cells"
}

# Constraints
# The top's SDC, whose port budgets now count from the mean arrival over the
# registers of both levels. Without a clock tree the clocks stay ideal.
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
set ::env(MODE) $mode
set clocks propagated
if {[info exists ::env(CLOCKS)]} {
    set clocks $::env(CLOCKS)
}
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc constraints/eid_top.sdc
if {$clocks eq "propagated"} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "loaded: eid_top with [llength $tiles] tiles, mode $mode, clocks $clocks"
