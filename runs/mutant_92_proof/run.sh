#!/usr/bin/env bash
# Proof that top mutant 92 cannot be seen at the weight memory crossing's outputs.
# Not part of CI. Run from this folder: ./run.sh (needs sby and yosys-abc).
set -euo pipefail
cd "$(dirname "$0")"
sby -f -d "${TMPDIR:-/tmp}/mutant_92_proof" equivalence.sby
