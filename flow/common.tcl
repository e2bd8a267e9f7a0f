# Libraries, corners and settings shared by every OpenROAD stage

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
source $platform/liberty_suppressions.tcl

# Corners
# Setup closes at SS and hold at SS and FF. A timing view is written in a
# session of its own corner. RVT is read only for the port driver model
# (BUFx2_ASAP7_75t_R) and is never placed. Its FF and SS views differ in a
# few arcs of cells that we never use, hence the STA-1111 warnings.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set processes {slow SS fast FF typical TT}
define_corners {*}$corners
foreach corner $corners {
    set process [dict get $processes $corner]
    foreach vt {L R SL} {
        foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $family _] name date
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${process}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
}

# Macros of the top
# The SRAM has a typical view only, so every corner reads it.
if {$::env(LEVEL) eq "eid_top"} {
    foreach corner $corners {
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
        read_liberty -corner $corner $::env(TILE_VIEWS)/eid_tile_$corner.lib
    }
}

# Settings once the design is loaded
proc prepare_design {} {
    global platform

    # Cells kept out of repair: the platform's list, plain flops and latches
    # (every flop is a scan flop by now, and the scan scripts place the lockup
    # latches), clock gates, RVT, and SLVT scan flops, because flops and clock
    # buffers stay LVT.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHLx* DLLx* *_ASAP7_75t_R SDFH*_ASAP7_75t_SL}

    source $platform/setRC.tcl
}

proc load_stage {name} {
    global build
    read_db $build/$name.odb
    read_sdc $::env(SDC_FILE)
    prepare_design
}

# Tie cells whose only load a scan port was, once the chains are stitched
proc remove_unloaded_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master]} continue
        set net [[$inst findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}
