#!/usr/bin/env bash
# The project's own sign-off checks, run after signoff at both levels
# Seen to fail: on the placed databases, with PARASITICS=estimated, TILE_ODB and TOP_ODB set to them.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/own_checks
mkdir -p "$out"
failed=()

# Placed databases have no extracted parasitics. With PARASITICS=estimated we
# write each level's netlist and placement estimate from TILE_ODB and TOP_ODB,
# and flat timing keeps the clocks ideal.
if [[ "${PARASITICS:-extracted}" == estimated ]]; then
    estimated=$out/estimated
    for level in eid_tile eid_top; do
        if [[ $level == eid_tile ]]; then odb=${TILE_ODB:-build/eid_tile/6_final.odb}; else odb=${TOP_ODB:-build/eid_top/6_final.odb}; fi
        if ! LEVEL=$level ODB=$odb OUT_DIR=$estimated openroad -no_init -exit scripts/placed_parasitics.tcl \
            >"$out/placed_parasitics_$level.log" 2>&1 || [[ ! -s $estimated/$level.v ]]; then
            echo "FAIL  placed_parasitics/$level: see $out/placed_parasitics_$level.log"
            exit 1
        fi
    done
    export PARASITICS TILE_NETLIST=$estimated/eid_tile.v TOP_NETLIST=$estimated/eid_top.v
    export TILE_SPEF_SLOW=$estimated/eid_tile_slow.spef TILE_SPEF_FAST=$estimated/eid_tile_fast.spef
    export TOP_SPEF_SLOW=$estimated/eid_top_slow.spef TOP_SPEF_FAST=$estimated/eid_top_fast.spef
    export CLOCKS=${CLOCKS:-ideal}
fi

# One check: its log, its PASS and FAIL lines, and its last line, which must
# say PASS. A crash, an error or a missing verdict fails.
run() {
    local name=$1 verdict=$2
    shift 2
    echo "== $name"
    "$@" >"$out/$name.log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL|note|parasitics|clk reaches|  )' "$out/$name.log" | grep -v '^  [A-Z][A-Za-z0-9_]*_ASAP7' || true
    if [[ $status -ne 0 ]] || ! tail -n 1 "$out/$name.log" | grep -qx "$verdict: PASS"; then
        echo "$name: FAIL (exit $status, see $out/$name.log)"
        failed+=("$name")
    else
        echo "$name: PASS"
    fi
}

# Floorplan and scan targets on the final databases, and the tile's
# utilization on its placed database, where the target holds. The last line
# gives the counts, so each is judged by its exit status.
for database in eid_tile/3_4_detail_place eid_tile/6_final eid_top/6_final; do
    level=${database%/*}
    name=targets_${database/\//_}
    echo "== $name"
    LEVEL=$level ODB=build/$database.odb FLOW_SETTINGS=flow/${level#eid_}/settings.tcl \
        openroad -no_init -exit scripts/check_targets.tcl >"$out/$name.log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|OPEN|note)' "$out/$name.log" || true
    if [[ $status -eq 0 ]] && tail -n 1 "$out/$name.log" | grep -q ' 0 failed$'; then
        echo "$name: PASS"
    else
        echo "$name: FAIL (see $out/$name.log)"
        failed+=("$name")
    fi
done

run slvt_share "SLVT share" openroad -no_init -exit scripts/slvt_share.tcl
run flat_timing_func "flat timing, mode func" env MODE=func sta -no_init -no_splash -exit scripts/flat_timing.tcl
run flat_timing_shift "flat timing, mode shift" env MODE=shift sta -no_init -no_splash -exit scripts/flat_timing.tcl
run model_check "model check" sta -no_init -no_splash -exit scripts/model_check.tcl
run top_view_check "top view check" sta -no_init -no_splash -exit scripts/top_view_check.tcl
run clock_report "clock report" sta -no_init -no_splash -exit scripts/clock_report.tcl
run scan_shift "scan shift" bash scripts/scan_shift.sh

if [[ ${#failed[@]} -gt 0 ]]; then
    echo "own checks: FAIL (${failed[*]})"
    exit 1
fi
echo "own checks: PASS"
