#!/bin/bash
# Hand-off views, each loaded in the tool that consumes it
# Usage: HANDOFF_DIR=build/handoff HANDOFF_LOGS=... scripts/handoff_check.sh, in
# the flow's environment (TECH_LEF, SC_LEF, ADDITIONAL_LEFS, the Liberty lists)
#
# Every step runs, and the check fails at the end if one failed. A step fails
# on a tool that stops, a missing last line, an error, or a warning that is
# not allowed below. HANDOFF_CHECK_STEPS picks steps while working; the check
# then never passes.

project=$(cd "$(dirname "$0")/.." && pwd)
out=${HANDOFF_DIR:?}
logs=${HANDOFF_LOGS:?}
threads=${HANDOFF_THREADS:-2}
all_steps="manifest layout database gds timing_SS timing_TT timing_FF"
all_steps="$all_steps model_func_SS model_func_TT model_func_FF model_shift_SS model_shift_TT model_shift_FF"
all_steps="$all_steps sdc_func sdc_shift"
steps=${HANDOFF_CHECK_STEPS:-$all_steps}
mkdir -p "$logs"
export HANDOFF_DIR=$out

# Warnings that leave a view usable, each with its reason.
# 1212: the kit's SIMPLE Liberty puts a timing group on an output pin of a few
# cells, which the reader skips. The platform suppresses it in OpenROAD, and
# the sta binary has no suppress_message.
allowed='Warning 1212: .*timing group from output port'

# $1: step name; the rest: the command
run_step() {
    local name=$1
    shift
    case " $steps " in
        *" $name "*) ;;
        *) return ;;
    esac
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

# the manifest against the files
check_manifest() {
    local faults
    faults=$(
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
    if [ -n "$faults" ]; then
        echo "$faults" | sed 's/^/handoff_check: /'
        return 1
    fi
    echo "handoff_check: MANIFEST: every file matches its size and sha256"
    echo "handoff_check: manifest loaded"
}

failed=""
run_step manifest check_manifest

# LEF and DEF, then the routed database, in OpenROAD
run_step layout env HANDOFF_STEP=def \
    choom -n 1000 -- openroad -no_splash -threads "$threads" -exit "$project/scripts/handoff_check_layout.tcl"
run_step database env HANDOFF_STEP=odb \
    choom -n 1000 -- openroad -no_splash -threads "$threads" -exit "$project/scripts/handoff_check_layout.tcl"

# the GDS in KLayout, against the abstract's outline
size=$(awk '$1 == "SIZE" {print $2 " " $4; exit}' "$out/abalone_dpd.lef" 2>/dev/null)
run_step gds choom -n 1000 -- klayout -b -r "$project/scripts/handoff_check_gds.py" \
    -rd gds="$out/abalone_dpd.gds" -rd width="${size% *}" -rd height="${size#* }"

# netlist and parasitics at each corner, each model, then each mode's
# constraints, in OpenSTA
for corner in SS TT FF; do
    run_step "timing_$corner" env HANDOFF_STEP=views HANDOFF_CORNER=$corner \
        choom -n 1000 -- sta -no_splash -threads "$threads" -exit "$project/scripts/handoff_check_timing.tcl"
done
for mode in func shift; do
    for corner in SS TT FF; do
        run_step "model_${mode}_$corner" env HANDOFF_STEP=model HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
            sta -no_splash -threads 1 -exit "$project/scripts/handoff_check_timing.tcl"
    done
done
for mode in func shift; do
    run_step "sdc_$mode" env HANDOFF_STEP=sdc HANDOFF_MODE=$mode \
        choom -n 1000 -- sta -no_splash -threads "$threads" -exit "$project/scripts/handoff_check_timing.tcl"
done

if [ -n "$failed" ]; then
    echo "handoff-check failed:$failed"
    exit 1
fi
if [ "$steps" != "$all_steps" ]; then
    echo "handoff-check incomplete: only $steps were run"
    exit 1
fi
echo "handoff-check passed"
