#!/usr/bin/env bash
# =============================================================================
# ci.sh : checks run on every landing
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT"

passed=0
failed=0
failures=()

record() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name (see $OUT/$name.log)"
    fi
}

# Function checks on the sources with the added bench runs, beside the flow
make source > "$OUT/source.log" 2>&1
record source $?

signoff run signoff/kendang_emt.toml --only lock,design,bench,mutants,coverage \
    --out "$OUT/function" -j 6 > "$OUT/function.log" 2>&1 &
function_job=$!

# Flow through global placement, then the floorplan and scan check
make ci-place FLOW_THREADS=8 FLOW_BUILD="$PWD/$OUT/flow" > "$OUT/place.log" 2>&1
record place $?

placed="$OUT/flow/results/3_3_place_gp.odb"

# Constraints and taps on the placed database
signoff run signoff/kendang_emt.toml --early "$placed" --out "$OUT/early" -j 4 \
    > "$OUT/early.log" 2>&1
record early $?

# Own checks, each seen to fail on a bad input
make check-floorplan-bad FLOW_BUILD="$PWD/$OUT/flow" > "$OUT/floorplan_bad.log" 2>&1
record floorplan_bad $?

bash tests/ffe_taps.sh > "$OUT/ffe_taps.log" 2>&1
record ffe_taps $?

# Cases built for five taps against a three-tap build must fail
! bash tests/ffe_taps.sh 3:5 > "$OUT/ffe_taps_bad.log" 2>&1
record ffe_taps_bad $?

# Four-state reset simulation, and its bad input: a register without reset
python3 scripts/reset_x_sim.py --work "$OUT/reset_x" > "$OUT/reset_x.log" 2>&1
record reset_x $?

bad_rtl=$(sh tests/cases/reset_x_bad_rtl.sh "$PWD/$OUT/reset_x_bad_rtl")
! python3 scripts/reset_x_sim.py --root "$bad_rtl" --work "$OUT/reset_x_bad" > "$OUT/reset_x_bad.log" 2>&1
record reset_x_bad $?

# Shift simulation through every chain of the placed netlist
printf 'read_db %s\nwrite_verilog %s\n' "$placed" "$OUT/placed.v" > "$OUT/write_placed.tcl"
openroad -exit -no_init -threads 1 "$OUT/write_placed.tcl" > "$OUT/write_placed.log" 2>&1 &&
  python3 scripts/scan_shift_sim.py --netlist "$OUT/placed.v" \
    --chains "$OUT/flow/results/scan_chains.txt" --work "$OUT/scan_shift" > "$OUT/scan_shift.log" 2>&1
record scan_shift $?

# The same check on a chain file with two flops exchanged must fail
python3 tests/cases/scan_shift_bad_inputs.py --netlist "$OUT/placed.v" \
    --chains "$OUT/flow/results/scan_chains.txt" --out "$OUT/scan_bad" > "$OUT/scan_bad_make.log" 2>&1 &&
  ! python3 scripts/scan_shift_sim.py --netlist "$OUT/placed.v" \
    --chains "$OUT/scan_bad/chains_swapped.txt" --work "$OUT/scan_shift_bad" > "$OUT/scan_shift_bad.log" 2>&1
record scan_shift_bad $?

# Proof that scan_mode blocks every mask macro write, which the shift-mode
# hold exemption on wd_in rests on, and the same proof on RTL without the gate
bash tests/formal/run.sh "$PWD/$OUT/formal" > "$OUT/formal.log" 2>&1
record formal $?

bad_rtl=$(sh tests/cases/mask_scan_gate_bad_rtl.sh "$PWD/$OUT/mask_scan_gate_bad_rtl")
! bash tests/formal/run.sh "$PWD/$OUT/formal_bad" "$bad_rtl" > "$OUT/formal_bad.log" 2>&1 &&
  grep -q "DONE (FAIL" "$OUT/formal_bad/sby.log"
record formal_bad $?

# Equivalence of the two mutants that the bench cannot kill, each proof
# with a bad task that must fail
bash tests/formal/mutant_equiv.sh "$PWD/$OUT/mutant_equiv" > "$OUT/mutant_equiv.log" 2>&1
record mutant_equiv $?

# Fail queue and staged record end never lost, with the bad inputs that
# must fail (shorter queue, no wait in the unpacker, closer record ends)
bash tests/formal/log_queue.sh "$PWD/$OUT/log_queue" > "$OUT/log_queue.log" 2>&1
record log_queue $?

wait "$function_job"
record function $?

tail -n 25 "$OUT/function.log" "$OUT/early.log"

for name in "${failures[@]}"; do
    echo "---- $name"
    tail -n 40 "$OUT/$name.log"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
