#!/bin/bash
# Loads each hand-off view in the tool that consumes it. Every step runs, and
# the check fails at the end if a step failed: a tool that stops, a missing
# last line, an error, or a warning that is not allowed below.
# Usage: HANDOFF_DIR=build/handoff HANDOFF_LOGS=... scripts/handoff_check.sh
# (in the flow's environment: TECH_LEF, SC_LEF, ADDITIONAL_LEFS, the Liberty lists)

project=$(cd "$(dirname "$0")/.." && pwd)
out=${HANDOFF_DIR:?}
logs=${HANDOFF_LOGS:?}
threads=${HANDOFF_THREADS:-2}
mkdir -p "$logs"
export HANDOFF_DIR=$out

# Warnings that leave a view usable, each with its reason.
# STA-0441: the kit's SEQ Liberty sets a default_operating_conditions that
# it never defines; the corner's values come from its library header.
allowed='STA-0441'

# $1: step name; the rest: the command
run_step() {
    local name=$1
    shift
    local log=$logs/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    local last
    last=$(grep '^handoff_check: .* loaded$' "$log" | tail -1)
    local faults
    faults=$(grep -E '^\[?(ERROR|WARNING|Error|Warning)' "$log" | grep -v -E "$allowed")
    if [ $status -ne 0 ] || [ -z "$last" ] || [ -n "$faults" ]; then
        echo "$name: failed (exit $status, log $log)"
        grep '^handoff_check: ' "$log" | grep -v ' loaded$'
        [ -n "$faults" ] && echo "$faults" | head -20
        failed="$failed $name"
    else
        grep '^handoff_check: ' "$log"
        echo "$name: passed"
    fi
}

failed=""

# the manifest against the files
manifest_faults=$(
    cd "$out" || exit
    [ -s MANIFEST ] || echo "no MANIFEST"
    grep -v '^#' MANIFEST 2>/dev/null | while read -r file commit run bytes sha; do
        [ -f "$file" ] || { echo "$file is missing"; continue; }
        [ "$(stat -c %s "$file")" = "$bytes" ] || echo "$file has $(stat -c %s "$file") bytes, the manifest $bytes"
        [ "$(sha256sum "$file" | cut -d' ' -f1)" = "$sha" ] || echo "$file does not match its sha256"
    done
    for file in $(ls | grep -v '^MANIFEST$'); do
        grep -q "^$file " MANIFEST 2>/dev/null || echo "$file is not in the manifest"
    done
)
if [ -z "$manifest_faults" ]; then
    echo "manifest: every file matches its size and sha256"
else
    echo "manifest: failed"
    echo "$manifest_faults"
    failed="$failed manifest"
fi

# LEF and DEF, then the routed database, in OpenROAD
run_step layout env HANDOFF_STEP=def \
    openroad -no_splash -threads "$threads" -exit "$project/scripts/handoff_check_layout.tcl"
run_step database env HANDOFF_STEP=odb \
    openroad -no_splash -threads "$threads" -exit "$project/scripts/handoff_check_layout.tcl"

# netlist, parasitics and models, then each mode's constraints, in OpenSTA
run_step timing env HANDOFF_STEP=views \
    sta -no_splash -threads "$threads" -exit "$project/scripts/handoff_check_timing.tcl"
for mode in func shift; do
    run_step "sdc_$mode" env HANDOFF_STEP=sdc HANDOFF_MODE=$mode \
        sta -no_splash -threads "$threads" -exit "$project/scripts/handoff_check_timing.tcl"
done

if [ -n "$failed" ]; then
    echo "handoff-check failed:$failed"
    exit 1
fi
echo "handoff-check passed"
