#!/bin/sh
# Four-state reset check in Icarus
set -u
cd "$(dirname "$0")/.." || exit 1
out=build/tb/xcheck
mkdir -p "$out"

# RTL sources
if [ -f design.json ]; then
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
else
    files="rtl/*.v"
fi

# macro models and kit cells
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog"
cells=""
for model in "$kit"/stdcell/asap7sc7p5t_*_RVT_*.v; do
    cells="$cells -l $model"
done

# Icarus cannot parse the edge path in the kit's fakeram specify block, so without a model in sim/
# we run a build copy without it, with the write corrected to replace the word as signoff does.
macros=$(ls sim/*.v 2>/dev/null)
if [ ! -f sim/fakeram_256x64.v ]; then
    sed -e '/^ *specify/,/endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
        "$kit/fakeram_256x64.v" > "$out/fakeram_256x64.v" || exit 1
    macros="$macros $out/fakeram_256x64.v"
fi

iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck tb/reset_xcheck.sv $files $macros $cells \
    > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
    cat "$out/compile.log"
    echo "XCHECK FAIL compile"
    exit 1
fi

vvp -n "$out/reset_xcheck.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ $status -ne 0 ] || grep -q "XCHECK FAIL" "$out/run.log" || [ "$(tail -n 1 "$out/run.log")" != "XCHECK PASS" ]; then
    exit 1
fi
exit 0
