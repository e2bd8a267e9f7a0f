#!/usr/bin/env bash
# The checks that every landing runs. Each signoff run gets its own folder.
set -euo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"

# Reference model and vectors
python3 -m pytest -q model
python3 tests/gen_tile_cases.py
python3 tests/gen_top_cases.py
git diff --exit-code --stat tests/cases

# Function: lock, design, bench and mutants at both levels
signoff run signoff/eid_tile.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/tile_function"
signoff run signoff/eid_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/top_function"

# The tile, the main partition, through placement with the gate after it,
# and the top's synthesis. Placing the top needs the routed tile's views.
make THREADS="$threads" ci-flow

# Constraints and taps of the placed tile, constraints of the top's netlist
signoff run signoff/eid_tile.toml --early build/eid_tile/3_4_detail_place.odb -j "$threads" --out "$out/tile_early"
signoff run signoff/eid_top.toml --early build/eid_top/1_synth.v -j "$threads" --out "$out/top_early"

# Floorplan and scan targets of the placed tile
make THREADS="$threads" ci-targets

# Four-state reset simulation of both levels
bash scripts/four_state.sh
