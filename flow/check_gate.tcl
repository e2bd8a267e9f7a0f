# Gate after placement
#
# Stops the flow on an unconstrained endpoint, an SDC line that matches
# nothing, an illegal macro or a supply pin left unconnected. The SDC is read
# again here under redirection so that its warnings can be counted. It runs
# on the legalized placement, because the grid check needs cells on rows.
# A problem whose key (gate_LEVEL_KIND) stands in signoff/pending is printed
# as open and does not stop the flow. Seen to fail on the tile's global
# placement before supplies were connected there (3,262 open supply pins).

source $::env(FLOW_DIR)/common.tcl
read_db $build/$::env(STAGE_IN).odb
prepare_design

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set problems {}

# Constraints
# OpenSTA warns and goes on when a name matches nothing (STA-0366 to
# STA-0369) or an exception is left with no object (STA-0471). The mode comes
# from MODE, one session each, because constraints of two modes would mix.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log "\n"] {
    if {[regexp {STA-03(66|67|68|69)|STA-0471|not found} $line]} {
        lappend problems [list sdc "SDC: $line"]
    }
}

# Timing checks
# In shift mode the test enable holds every clock gate open, and OpenSTA then
# passes no edge through the ICG cell, so the registers behind the gates read
# as unclocked. Only func mode is judged here; the sign-off tool times shift.
if {$::env(MODE) eq "func"} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set setup_log [sta::redirect_string_end]
    foreach line [split $setup_log "\n"] {
        if {[string trim $line] ne ""} {
            lappend problems [list constrained "check_setup: $line"]
        }
    }
}

# Macros
# Inside the core, placed and fixed, on the manufacturing grid, upright and
# clear of each other.
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems [list macros "macro $name is [$inst getPlacementStatus], not fixed"]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems [list macros "macro $name lies outside the core"]
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        lappend problems [list macros "macro $name is off the manufacturing grid"]
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend problems [list macros "macro $name is rotated ([$inst getOrient])"]
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems [list macros "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"]
        }
    }
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                lappend problems [list supply "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"]
            }
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend problems [list supply "power grid $net_name: $message"]
    }
}

# Open items
set listed {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^(gate_\S+)\s} $line -> key]} {
            lappend listed $key
        }
    }
    close $pending
}

puts "Gate on $::env(STAGE_IN) in mode $::env(MODE): [llength $macros] macros, $open_supplies open supply pins"
set failing 0
foreach problem [lrange $problems 0 40] {
    lassign $problem kind text
    set key gate_$::env(LEVEL)_$kind
    if {$key in $listed} {
        puts "OPEN ($key): $text"
    } else {
        puts "GATE ($key): $text"
    }
}
foreach problem $problems {
    if {"gate_$::env(LEVEL)_[lindex $problem 0]" ni $listed} {
        incr failing
    }
}
if {$failing > 0} {
    error "$failing gate problems after placement"
}
