# SLVT share of the cells of each level
# Seen to fail: SLVT_LIMIT=0.05 (%) on the placed databases, whose tile holds 35 SLVT cells of 37,359 (0.09%).

set limit 32.0
if {[info exists ::env(SLVT_LIMIT)]} {
    set limit [expr {min($limit, $::env(SLVT_LIMIT))}]
}
set failed 0

foreach level {eid_tile eid_top} variable {TILE_ODB TOP_ODB} {
    set path build/$level/6_final.odb
    if {[info exists ::env($variable)]} {
        set path $::env($variable)
    }
    if {![file readable $path]} {
        puts "FAIL  slvt/$level: $variable ($path) does not exist"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]

    # Cells with a function, so neither macros, the tiles inside the top, taps,
    # fillers nor decaps
    set count [dict create SL 0 L 0 R 0]
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
            dict incr count $vt
        } else {
            lappend unknown [$master getName]
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $count]]
    if {[llength $unknown] || $cells == 0} {
        puts "FAIL  slvt/$level: $cells cells, [llength $unknown] of no known Vt ([lrange [lsort -unique $unknown] 0 4])"
        incr failed
        odb::dbDatabase_destroy $db
        continue
    }

    set share [expr {100.0 * [dict get $count SL] / $cells}]
    set line [format "slvt/%s: %.2f%% of %d cells (limit %.2f%%), LVT %d, SLVT %d, RVT %d, from %s" \
        $level $share $cells $limit [dict get $count L] [dict get $count SL] [dict get $count R] $path]
    if {$share <= $limit} {
        puts "PASS  $line"
    } else {
        puts "FAIL  $line"
        incr failed
    }
    odb::dbDatabase_destroy $db
}

if {$failed} {
    puts "SLVT share: FAIL ($failed)"
    exit 1
}
puts "SLVT share: PASS"
