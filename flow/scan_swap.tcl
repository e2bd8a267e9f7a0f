# Scan flop swap

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE_IN)

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# odb refuses a master swap between cells with different pins, so each
# DFFHQN is rebuilt as the SDFH of its drive and threshold under the same
# name. Its scan input stays open until the chains are stitched after global
# placement. The reset synchronizers' DFFASRHQN have no scan twin and stay out.
set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [$old_master getName] -> size vt]} continue
    set new_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

puts "Swapped $swapped flops for scan flops"
write_db $build/$::env(STAGE_OUT).odb
