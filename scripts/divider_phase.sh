#!/bin/bash
# Divided clock phases against clk_core, on the RTL or the gate-level netlist
set -uo pipefail
cd "$(dirname "$0")/.." || exit 1

level="${1:-}"
netlist="${NETLIST:-build/flow/results/asap7/abalone_dpd/base/6_final.v}"
broken="${BREAK:-}"
selftest="${SELFTEST:-1}"
threads="${THREADS:-3}"
seeds_file="${SEEDS:-tests/cases/divider_phase_seeds.txt}"
started=$(date +%s)

fail() {
    echo "DIVIDER PHASE FAIL: $*"
    exit 1
}

case "$level" in
    rtl | netlist) ;;
    *) fail "usage: bash scripts/divider_phase.sh rtl|netlist" ;;
esac
variant="$level"
case "$broken" in
    "") ;;
    powerup) variant="${level}_no_reset_clear" ;;
    qtr) variant="${level}_qtr_inverted" ;;
    *) variant="${level}_no_clear" ;;
esac
if [ "$broken" = "powerup" ] || [ "$broken" = "qtr" ]; then
    [ "$level" = "rtl" ] || fail "the copy with BREAK=$broken is made of the RTL only"
fi
out="build/gatesim/divider_phase/$variant"

for file in design.json "$seeds_file" sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/fakeram7_64x28.v; do
    [ -f "$file" ] || fail "missing $file"
done
if [ "$level" = "netlist" ]; then
    [ -f "$netlist" ] || fail "missing $netlist"
fi
command -v verilator > /dev/null || fail "verilator is not installed"
rm -rf "$out"
mkdir -p "$out"

# cell models
bash scripts/gate_models.sh "$out/cells" > "$out/gate_models.log" 2>&1 || {
    cat "$out/gate_models.log"
    fail "cell models"
}

# sources and probes
# In the netlist we probe the clock pin of a register in each divided domain, so
# buffers that the clock tree adds after the root are inside the probe.
python3 - "$level" "$netlist" "$out" "$broken" <<'EOF' || fail "sources and probes"
import json
import re
import sys

level, netlist_path, out, broken = sys.argv[1:5]
sources = []
probes = []

if level == "rtl":
    for path in json.load(open("design.json"))["files"]:
        if broken == "powerup" and path.endswith("/clock_reset.v"):
            text = open(path).read()
            line = "assign clear_next = (reset_seen ^ reset_seen_prev) | (~reset_seen & half_copy_next & ~qtr_copy_next);"
            if text.count(line) != 1:
                sys.exit("clock_reset.v: the divider clear is not written as expected")
            path = out + "/clock_reset.v"
            open(path, "w").write(text.replace(line, "assign clear_next = reset_seen ^ reset_seen_prev;"))
            print("copy without the clears in reset: %s" % path)
        elif broken == "qtr" and path.endswith("/clock_reset.v"):
            # every reader of the clk_qtr divider sees its output inverted
            text = open(path).read()
            edits = (("(half_divider ? qtr_divider : ~qtr_divider)", "(half_divider ? ~qtr_divider : qtr_divider)"),
                     (".A (qtr_divider),", ".A (~qtr_divider),"))
            for old, new in edits:
                if text.count(old) != 1:
                    sys.exit("clock_reset.v: the clk_qtr divider is not written as expected")
                text = text.replace(old, new)
            path = out + "/clock_reset.v"
            open(path, "w").write(text)
            print("copy with the clk_qtr divider's output inverted: %s" % path)
        elif broken and path.endswith("/clock_reset.v"):
            text = open(path).read()
            line = "half_divider <= ~half_divider & ~divider_clear;"
            if text.count(line) != 1:
                sys.exit("clock_reset.v: the clk_half divider's update is not written as expected")
            path = out + "/clock_reset.v"
            open(path, "w").write(text.replace(line, "half_divider <= ~half_divider;"))
            print("copy without the clear: %s" % path)
        sources.append(path)
    probes = [
        "assign half_leaf = dut.u_clock_reset.half_clk;",
        "assign qtr_leaf = dut.u_clock_reset.qtr_clk;",
        "assign core_release = dut.u_clock_reset.core_rst_n;",
        "assign half_release = dut.u_clock_reset.half_rst_n;",
        "assign qtr_release = dut.u_clock_reset.qtr_rst_n;",
        "assign half_divider_state = dut.u_clock_reset.half_divider;",
        "assign half_copy_state = dut.u_clock_reset.half_copy;",
        "assign qtr_divider_state = dut.u_clock_reset.qtr_divider;",
        "assign qtr_copy_state = dut.u_clock_reset.qtr_copy;",
        "assign reset_seen_state = dut.u_clock_reset.reset_seen;",
        "assign reset_seen_prev_state = dut.u_clock_reset.reset_seen_prev;",
    ]
else:
    text = open(netlist_path).read()
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s{}]*)\s*\)")
    flops = {}
    position = 0
    for statement in text.split(";"):
        start = position
        position += len(statement) + 1
        match = re.match(r"\s*((?:SDF|DFF)\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if match and "u_clock_reset/" in match.group(2):
            cell, name, body = match.groups()
            flops[name.lstrip("\\").strip()] = (cell, dict(pin_pattern.findall(body)), start, position)

    def flop(register):
        found = [name for name in flops if name.startswith("u_clock_reset/%s$" % register)]
        if len(found) != 1:
            sys.exit("%d flops named u_clock_reset/%s in %s" % (len(found), register, netlist_path))
        return flops[found[0]]

    def reference(net):
        net = net.strip()
        return "dut.%s " % net if net.startswith("\\") else "dut.%s" % net

    for probe, register in (("half_leaf", "half_rst_n"), ("qtr_leaf", "qtr_rst_n")):
        probes.append("assign %s = %s;" % (probe, reference(flop(register)[1]["CLK"])))
    for probe, register in (("core_release", "core_rst_n"), ("half_release", "half_rst_n"),
                            ("qtr_release", "qtr_rst_n")):
        cell, pins, _, _ = flop(register)
        if "QN" not in pins:
            sys.exit("%s for %s has no QN" % (cell, register))
        probes.append("assign %s = ~%s;" % (probe, reference(pins["QN"])))
    for probe, register in (("half_divider_state", "half_divider"), ("half_copy_state", "half_copy"),
                            ("qtr_divider_state", "qtr_divider"), ("qtr_copy_state", "qtr_copy"),
                            ("reset_seen_state", "reset_seen"), ("reset_seen_prev_state", "reset_seen_prev")):
        cell, pins, _, _ = flop(register)
        if "QN" not in pins:
            sys.exit("%s for %s has no QN" % (cell, register))
        probes.append("assign %s = ~%s;" % (probe, reference(pins["QN"])))

    if broken:
        cell, pins, start, end = flop("half_divider")
        statement = text[start:end]
        edited = re.sub(r"\.D\s*\(\s*(\\\S+|[^()\s]*)\s*\)", lambda _: ".D(%s )" % pins["QN"].strip(), statement, count=1)
        path = out + "/netlist_no_clear.v"
        open(path, "w").write(text[:start] + edited + text[end:])
        print("copy without the clear: %s, the clk_half divider (%s) toggles on its own QN" % (path, cell))
        netlist_path = path
    sources.append(netlist_path)

open(out + "/probes.svh", "w").write("\n".join(probes) + "\n")
open(out + "/sources.f", "w").write("\n".join(sources) + "\n")
print("\n".join(probes))
EOF
prepared=$(date +%s)

# build
verilator --binary --timing -j "$threads" --top-module divider_phase_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$out/obj" -o divider_phase "+incdir+$out" \
    tb/divider_phase_tb.sv -f "$out/sources.f" "$out/cells/asap7_cells.v" \
    sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/fakeram7_64x28.v \
    > "$out/build.log" 2>&1 || {
    tail -n 30 "$out/build.log"
    fail "verilator build ($variant)"
}
built=$(date +%s)

# runs from random starts, one for each seed
# At least one seed must start a divider out of step with its copy and give the
# flops that see rst_n no change in the first edges, the start that only the
# clears in reset bring into step.
seeds=$(grep -v '^#' "$seeds_file" | tr -s ' \t' '\n' | grep -v '^$')
[ -n "$seeds" ] || fail "no seeds in $seeds_file"
runs=0
failed=0
out_of_step=0
hard=0
for seed in $seeds; do
    case "$seed" in
        *[!0-9]*) fail "unreadable seed '$seed' in $seeds_file" ;;
    esac
    log="$out/run_seed$seed.log"
    "$out/obj/divider_phase" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
    status=$?
    runs=$((runs + 1))
    # a passing run shows its start and its summary, a failing one all of its log
    if [ $status -ne 0 ] || grep -q "DIVIDER PHASE FAIL" "$log" || ! grep -q "^DIVIDER PHASE PASS$" "$log"; then
        failed=$((failed + 1))
        echo "-- seed $seed: failed"
        grep -v "^- " "$log"
    else
        echo "-- seed $seed: $(grep -m 1 '^start: ' "$log")"
        grep "half_phase cycles, " "$log"
    fi
    if grep -q "^start: .*: out of step, no clear on rst_n$" "$log"; then
        hard=$((hard + 1))
        out_of_step=$((out_of_step + 1))
    elif grep -q "^start: .*: out of step$" "$log"; then
        out_of_step=$((out_of_step + 1))
    elif ! grep -q "^start: .*: in step$" "$log"; then
        failed=$((failed + 1))
        echo "seed $seed: the start state was not reported"
    fi
done
finished=$(date +%s)
echo "divider phase ($variant): build $((built - prepared)) s, $runs runs in $((finished - built)) s, $out_of_step started out of step ($hard with no clear on rst_n), $failed failed"
if [ "$failed" -ne 0 ]; then
    exit 1
fi
if [ "$hard" -eq 0 ]; then
    fail "no seed started a divider out of step with no change of reset_seen to clear on"
fi

# self-test
# Without the clear, the clk_half divider runs out of step with the copy that
# makes half_phase, and the check must see it.
if [ -z "$broken" ] && [ "$selftest" = "1" ]; then
    echo "self-test: the same run on a copy without the clk_half divider's clear must fail"
    log="build/gatesim/divider_phase/selftest_$level.log"
    if BREAK=1 bash scripts/divider_phase.sh "$level" > "$log" 2>&1; then
        cat "$log"
        fail "self-test: the missing clear was not detected"
    fi
    if ! grep -q "^ERROR at .*half_phase" "$log"; then
        cat "$log"
        fail "self-test: the run without the clear failed for another reason"
    fi
    grep -m 3 "^ERROR" "$log"
    grep -m 1 "DIVIDER PHASE FAIL" "$log"
    echo "self-test: the missing clear was detected"
    # Without the clears in reset, a divider that powers up out of step stays so
    # until rst_n's release, and half_phase is judged before it.
    if [ "$level" = "rtl" ]; then
        echo "self-test: the same runs on a copy without the divider clears in reset must fail"
        log="build/gatesim/divider_phase/selftest_${level}_reset_clear.log"
        if BREAK=powerup bash scripts/divider_phase.sh "$level" > "$log" 2>&1; then
            cat "$log"
            fail "self-test: the missing clears in reset were not detected"
        fi
        if ! grep -q "^ERROR at .*half_phase" "$log"; then
            cat "$log"
            fail "self-test: the run without the clears in reset failed for another reason"
        fi
        grep -m 3 "^ERROR" "$log"
        grep "^divider phase (" "$log"
        echo "self-test: the missing clears in reset were detected"
        # the mutant of signoff's draw that the bench leaves alive
        echo "self-test: the same runs on a copy with the clk_qtr divider's output inverted must fail"
        log="build/gatesim/divider_phase/selftest_${level}_qtr_inverted.log"
        if BREAK=qtr bash scripts/divider_phase.sh "$level" > "$log" 2>&1; then
            cat "$log"
            fail "self-test: the inverted clk_qtr divider was not detected"
        fi
        if ! grep -q "^ERROR at .*clk_qtr" "$log"; then
            cat "$log"
            fail "self-test: the run with the inverted clk_qtr divider failed for another reason"
        fi
        grep -m 3 "^ERROR" "$log"
        grep "^divider phase (" "$log"
        echo "self-test: the inverted clk_qtr divider was detected"
    fi
    echo "divider phase and self-test ($level): $(( $(date +%s) - started )) s"
    echo "DIVIDER PHASE PASS"
fi
exit 0
