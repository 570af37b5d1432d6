#!/bin/bash
# Proof that the divider's remainder_re[48] never matters in the solver
set -u -o pipefail
cd "$(dirname "$0")/.." || exit 2
started=$(date +%s)
out=build/divider_proof
harness=tb/solver_divider_range.sv
limit=281472829227008

fail() {
    echo "DIVIDER PROOF FAIL: $*"
    exit 1
}

for tool in python3 yosys sby yosys-smtbmc z3; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in rtl/solver_divider.v "$harness" scripts/divider_bound.py model/dpd_model.py; do
    [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# numerator range
echo "== numerator bound"
python3 scripts/divider_bound.py --limit "$limit" | tee "$out/bound.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the solver's numerators are not shown to stay within $limit"

# The bound must fail with coefficients of twice the range.
python3 scripts/divider_bound.py --limit "$limit" --coefficient-max 16383 > "$out/bound_selftest.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "DIVIDER BOUND FAIL: the numerator" "$out/bound_selftest.log"; then
    cat "$out/bound_selftest.log"
    fail "the bound's self-test with coefficients of +-16383 did not fail"
fi
echo "bound self-test with coefficients of +-16383: fails as it must"

# mutant copy
# The mutant is the 52-bit multiplexer that loads remainder_re on start, output bit 48 tied to 0.
yosys -q -p "read_verilog rtl/solver_divider.v; proc; \
    tee -q -o $out/cell.txt select -list t:\$mux r:WIDTH=52 %i a:src=*solver_divider.v:52.* %i w:remainder_re %ci* %i" \
    > "$out/cell.log" 2>&1 || { cat "$out/cell.log"; fail "yosys could not read rtl/solver_divider.v"; }
mapfile -t cells < <(grep -v '^$' "$out/cell.txt")
[ "${#cells[@]}" -eq 1 ] || fail "expected one multiplexer loading remainder_re on start, found ${#cells[@]}"
cell="${cells[0]#solver_divider/}"
echo "== mutant: $cell, port Y bit 48 stuck at 0"
yosys -q -l "$out/mutant.log" -p "read_verilog rtl/solver_divider.v; proc; \
    mutate -mode const0 -module solver_divider -cell $cell -port \\Y -portbit 48; \
    rename solver_divider solver_divider_mutant; expose -dff solver_divider_mutant; \
    write_verilog -noattr $out/solver_divider_mutant.v" > /dev/null 2>&1 \
    || { cat "$out/mutant.log"; fail "yosys could not make the mutant copy"; }

# proof and self-test
# The self-test raises the limit by one and drops the invariant, and must find a quotient that differs.
cat > "$out/divider_range.sby" << EOF
[tasks]
proof
broken

[options]
proof: mode prove
proof: depth 2
broken: mode bmc
broken: depth 6

[engines]
smtbmc z3

[script]
read_verilog solver_divider.v
proc
expose -dff solver_divider
read_verilog solver_divider_mutant.v
read_verilog -formal solver_divider_range.sv
proof: chparam -set NUMERATOR_LIMIT $limit solver_divider_range
broken: chparam -set NUMERATOR_LIMIT $((limit + 1)) -set INVARIANT 0 solver_divider_range
prep -top solver_divider_range

[files]
$PWD/rtl/solver_divider.v
$PWD/$out/solver_divider_mutant.v
$PWD/$harness
EOF

echo "== proof, numerators up to $limit"
sby -f "$out/divider_range.sby" proof > "$out/proof.log" 2>&1
status=$?
grep -E "summary|DONE" "$out/proof.log"
[ $status -eq 0 ] && grep -q "DONE (PASS" "$out/proof.log" \
    || fail "the proof did not pass, see $out/proof.log"

echo "== self-test, numerators up to $((limit + 1))"
sby -f "$out/divider_range.sby" broken > "$out/broken.log" 2>&1
status=$?
grep -E "summary|DONE" "$out/broken.log"
mapfile -t output_lines < <(grep -n "assert (mutant_\(busy\|done\|quotient_re\|quotient_im\) ==" "$harness" | cut -d: -f1)
failed_line=$(sed -n 's/.*failed assertion .* at [^ ]*solver_divider_range\.sv:\([0-9]*\)\..*/\1/p' "$out/broken.log" | head -n 1)
[ $status -eq 2 ] && grep -q "DONE (FAIL" "$out/broken.log" && [ -n "$failed_line" ] \
    || fail "the self-test found no counterexample, see $out/broken.log"
printf '%s\n' "${output_lines[@]}" | grep -qx "$failed_line" \
    || fail "the self-test failed at line $failed_line of $harness, not at an output"
echo "self-test: an output differs (line $failed_line of $harness), as it must"

echo "DIVIDER PROOF PASS, $(( $(date +%s) - started )) s"
