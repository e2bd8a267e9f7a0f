# Top detailed routing after the hold ECO

source $::env(FLOW_DIR)/common.tcl
read_db $build/$::env(STAGE_IN).odb
source $::env(FLOW_DIR)/top/settings.tcl
set block [ord::get_db_block]

# Pins without an access point
# Detailed routing can stop on a pin without an access point (DRT-1231) on a
# net that kept its wires, as dispatch/g_queue[4].slot[104] SI did three
# times in one build. A second detailed_route in the same session then found
# every worker done and kept its 297 violations, so each attempt is a session
# of its own. The pins of earlier attempts are listed in the file below, and
# the signal nets of their cells lose their wires and are routed globally
# again. The clock keeps its wires.
set stopped_pins $build/$::env(STAGE_OUT)_stopped_pins.txt
set pins {}
if {[file exists $stopped_pins]} {
    set channel [open $stopped_pins]
    set pins [split [string trim [read $channel]] "\n"]
    close $channel
}
foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cell of $pin not found"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "Hold route: [$net getName] at $pin routed again"
        }
    }
}
if {[llength $pins]} {
    global_route -congestion_report_file $build/reports/congestion_$::env(STAGE_OUT).rpt -resistance_aware
    keep_clock_wires
}

# Nothing to route when the hold ECO changed nothing
if {![llength [unrouted_nets]]} {
    puts "Hold route: every net has its wires"
    write_db $build/$::env(STAGE_OUT).odb
    exit
}

set route_log $build/logs/$::env(STAGE_OUT)_detailed_route.log
utl::redirectFileBegin $route_log
set failed [catch {detailed_route -output_drc $build/reports/$::env(STAGE_OUT)_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
utl::redirectFileEnd
set channel [open $route_log]
set output [read $channel]
close $channel
puts -nonewline $output
if {$failed} {
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $found]} {
        error "detailed routing stopped: $message"
    }
    set channel [open $stopped_pins a]
    foreach {line pin} $found {
        puts $channel $pin
    }
    close $channel
    error "detailed routing stopped on a pin without an access point, listed for the next attempt"
}
check_antennas -report_file $build/reports/$::env(STAGE_OUT)_antennas.txt

set open [unrouted_nets]
if {[llength $open]} {
    error "nets still without a route: [lmap net $open {$net getName}]"
}
set report [open $build/reports/$::env(STAGE_OUT)_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations} {
    error "detailed routing left $violations violations"
}
write_db $build/$::env(STAGE_OUT).odb
