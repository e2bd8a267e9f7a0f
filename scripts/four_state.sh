#!/usr/bin/env bash
# Four-state reset simulation of eid_top and eid_tile in Icarus Verilog.
# To see it fail, point RTL_DIR at a copy of rtl/ in which a control flop has lost its reset
# (for example fill in eid_seed_fifo.sv): RTL_DIR=build/four_state/broken_rtl scripts/four_state.sh
set -uo pipefail

rtl=$(realpath -s "${RTL_DIR:-$(dirname "$0")/../rtl}")
cd "$(dirname "$0")/.."
out=build/four_state
mkdir -p "$out"
total_passed=0
total_failed=0

# RTL files of a level, with rtl/ replaced by the chosen folder
rtl_files() {
  python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + "/" + name.removeprefix("rtl/"))' "$1" "$rtl"
}

run_level() {
  local level=$1 config=$2 bench=$3
  shift 3
  local log=$out/$level.log
  local start=$SECONDS
  local passed=0 failed=0 summary

  echo "== $level (RTL from $rtl)"
  mapfile -t files < <(rtl_files "$config")
  if ! iverilog -g2012 -o "$out/$level.vvp" -s "$bench" \
      "tests/four_state/$bench.sv" "$@" "${files[@]}" > "$out/${level}_compile.log" 2>&1; then
    grep -v "sorry: constant selects\|cannot be synthesized" "$out/${level}_compile.log"
    echo "$level: compile failed"
    total_failed=$((total_failed + 1))
    return
  fi

  # Icarus reports a failed assertion on two lines, so only the first few are shown
  timeout 900 vvp -n "$out/$level.vvp" > "$log" 2>&1
  grep -A 1 '^ERROR:' "$log" | head -n 10
  grep -v -E '^ERROR:|^ +Time: .*Scope:|^--$|\$finish called' "$log"

  # The bench's own verdict is its last line, and any RTL assertion counts as one more failure
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [[ -z $summary ]]; then
    echo "$level: no verdict from the bench"
    failed=1
  else
    read -r passed _ failed _ <<< "$summary"
  fi
  if grep -q '^ERROR:' "$log"; then
    echo "$level: $(grep -c '^ERROR:' "$log") RTL assertion failures"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
  echo "$level: $passed passed, $failed failed in $((SECONDS - start)) s"
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
}

run_level eid_tile designs/eid_tile.json eid_tile_x_tb tb/icg_model.sv
run_level eid_top design.json eid_top_x_tb tb/fakeram_256x128.sv tb/icg_model.sv

echo "four-state reset check of eid_tile and eid_top"
echo "$total_passed passed, $total_failed failed"
[[ $total_failed -eq 0 ]]
