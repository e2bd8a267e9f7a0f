#!/usr/bin/env bash
# Builds the small block in a scratch folder and runs both routes on it
set -u
here=$(cd "$(dirname "$0")" && pwd)
work=${1:-build/eco_route_crash}
mkdir -p "$work"
cp "$here"/tiny.v "$here"/tiny.sdc "$here"/*.tcl "$work"
cd "$work"
openroad -threads 1 -no_init -exit setup.tcl > setup.log 2>&1 || { echo "setup failed, see $work/setup.log"; exit 1; }
for case in incremental fresh; do
    openroad -threads 1 -no_init -exit $case.tcl > $case.log 2>&1
    echo "$case: exit $?"
    grep -E "done|Error" $case.log
done
