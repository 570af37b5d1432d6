#!/bin/bash
# Scan flush through every chain of the gate-level netlist
set -uo pipefail
cd "$(dirname "$0")/.." || exit 1

netlist="${NETLIST:-build/flow/results/asap7/abalone_dpd/base/6_final.v}"
chains="${CHAINS:-build/flow/reports/asap7/abalone_dpd/base/scan_chains.txt}"
cut="${CUT:-}"
selftest="${SELFTEST:-1}"
threads="${THREADS:-3}"
seed="${SEED:-1}"
out="build/gatesim/scan_flush"
started=$(date +%s)

fail() {
    echo "SCAN FLUSH FAIL: $*"
    exit 1
}

for file in "$netlist" "$chains" sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/fakeram7_64x28.v; do
    [ -f "$file" ] || fail "missing $file"
done
command -v verilator > /dev/null || fail "verilator is not installed"
mkdir -p "$out"

# cell models
bash scripts/gate_models.sh "$out/cells" > "$out/gate_models.log" 2>&1 || {
    cat "$out/gate_models.log"
    fail "cell models"
}

# chains in the netlist
# We trace each chain back from scan_out through buffers, inverters and scan flops
# to scan_in, check it against the stitch report, and count the inversions, since
# every SDFH flop drives the next scan input from QN.
variant="full"
simulated="$netlist"
if [ -n "$cut" ]; then
    variant="cut$cut"
    simulated="$out/netlist_cut$cut.v"
fi
python3 - "$netlist" "$chains" "$out/cells/asap7_cells.v" "$out/chains_$variant.args" "$cut" "$simulated" <<'EOF' || fail "chain trace"
import re
import sys

netlist_path, report_path, models_path, args_path, cut, simulated_path = sys.argv[1:7]

# output pins of every cell and macro model
outputs = {}
model_text = open(models_path).read()
for path in ("sim/fakeram_256x64.v", "sim/fakeregfile_128x64.v", "sim/fakeram7_64x28.v"):
    model_text += open(path).read()
for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", model_text, re.S):
    name = re.match(r"([\w$]+)", body).group(1)
    pins = re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)
    outputs[name] = set(pins)

# instances and assignments
text = open(netlist_path).read()
drivers = {}
instances = {}
assigns = {}
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s{}]*)\s*\)")
position = 0
for statement in text.split(";"):
    start = position
    position += len(statement) + 1
    words = statement.split(None, 2)
    if not words or words[0] in ("module", "input", "output", "wire", "endmodule", "inout"):
        continue
    if words[0] == "assign":
        left, right = statement.split("assign", 1)[1].split("=", 1)
        assigns[left.strip()] = right.strip()
        continue
    match = re.match(r"\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        continue
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = (cell, pins, start, position)
    for pin in outputs.get(cell, ()):
        if pin in pins:
            drivers[pins[pin]] = name

# stitch report
report = []
for line in open(report_path):
    fields = line.split()
    if not fields or fields[0] == "chain":
        continue
    if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
        sys.exit("unparsed line in %s: %s" % (report_path, line.rstrip()))
    report.append((int(fields[0]), fields[1], int(fields[2]), fields[3], fields[4]))
if [entry[0] for entry in report] != list(range(8)):
    sys.exit("%s does not list chains 0 to 7" % report_path)

def plain(name):
    return name.replace("\\", "").strip()

problems = []
args = []
traced = {}
for chain, clock, count, first, last in report:
    net = "scan_out[%d]" % chain
    flops = []
    inversions = 0
    while net != "scan_in[%d]" % chain:
        if net in assigns:
            net = assigns[net]
            continue
        name = drivers.get(net)
        if name is None:
            problems.append("chain %d: net %s has no driver that the trace follows" % (chain, net))
            break
        cell, pins, _, _ = instances[name]
        if cell.startswith(("BUFx", "HB")):
            net = pins.get("A", "")
        elif cell.startswith(("INVx", "CKINV")):
            inversions += 1
            net = pins.get("A", "")
        elif cell.startswith("SDFH"):
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        else:
            problems.append("chain %d: %s %s drives %s" % (chain, cell, plain(name), net))
            break
        if len(flops) > 100000:
            problems.append("chain %d: trace does not end" % chain)
            break
    else:
        if len(flops) != count:
            problems.append("chain %d: %d flops in the netlist, %d in the report" % (chain, len(flops), count))
        elif plain(flops[-1]) != plain(first) or plain(flops[0]) != plain(last):
            problems.append("chain %d: ends %s and %s in the netlist, %s and %s in the report"
                            % (chain, plain(flops[-1]), plain(flops[0]), plain(first), plain(last)))
    traced[chain] = flops
    print("chain %d: %s, %d flops, %d inversions from scan_in to scan_out (%s)"
          % (chain, clock, count, inversions, "inverted" if inversions % 2 else "true"))
    args.append("+chain_length%d=%d +chain_invert%d=%d" % (chain, count, chain, inversions % 2))

if problems:
    print("\n".join(problems))
    sys.exit(1)
open(args_path, "w").write(" ".join(args) + "\n")

# cut one link in the middle of a chain
if cut:
    flops = traced[int(cut)]
    name = flops[len(flops) // 2]
    _, pins, start, end = instances[name]
    statement = text[start:end]
    edited = re.sub(r"\.SI\s*\(\s*(\\\S+|[^()\s]*)\s*\)", ".SI(1'b0)", statement, count=1)
    open(simulated_path, "w").write(text[:start] + edited + text[end:])
    print("chain %s cut: scan input of %s tied low, %d flops from scan_out" % (cut, plain(name), len(flops) // 2 + 1))
EOF
traced=$(date +%s)

# build
obj="$out/obj_$variant"
rm -rf "$obj"
verilator --binary --timing -j "$threads" --top-module scan_flush_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --x-assign unique --x-initial unique \
    --Mdir "$obj" -o scan_flush \
    tb/scan_flush_tb.sv "$simulated" "$out/cells/asap7_cells.v" \
    sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/fakeram7_64x28.v \
    > "$out/build_$variant.log" 2>&1 || {
    tail -n 30 "$out/build_$variant.log"
    fail "verilator build of $simulated"
}
built=$(date +%s)

# flush
# Flops and memories start random, so nothing before each chain's own length is judged.
"$obj/scan_flush" +verilator+rand+reset+2 +verilator+seed+"$seed" $(cat "$out/chains_$variant.args") \
    > "$out/run_$variant.log" 2>&1
status=$?
finished=$(date +%s)
grep -v "^- " "$out/run_$variant.log"
echo "scan flush ($variant): trace $((traced - started)) s, build $((built - traced)) s, run $((finished - built)) s"
if [ $status -ne 0 ] || grep -q "SCAN FLUSH FAIL" "$out/run_$variant.log" || ! grep -q "^SCAN FLUSH PASS$" "$out/run_$variant.log"; then
    exit 1
fi

# self-test
# A copy with chain 3 cut must fail, or the flush proves nothing.
if [ -z "$cut" ] && [ "$selftest" = "1" ]; then
    echo "self-test: the same flush on a copy with one link of chain 3 cut must fail"
    if CUT=3 bash scripts/scan_flush.sh > "$out/selftest.log" 2>&1; then
        cat "$out/selftest.log"
        fail "self-test: the cut in chain 3 was not detected"
    fi
    if ! grep -q "^SCAN FLUSH FAIL: 1 of 8 chains$" "$out/selftest.log" || ! grep -q "^chain 3: .* differ" "$out/selftest.log"; then
        cat "$out/selftest.log"
        fail "self-test: the run on the cut copy failed for another reason"
    fi
    grep "^chain 3\|SCAN FLUSH FAIL" "$out/selftest.log"
    echo "self-test: the cut was detected"
    echo "scan flush and self-test: $(( $(date +%s) - started )) s"
    echo "SCAN FLUSH PASS"
fi
exit 0
