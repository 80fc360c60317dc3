#!/usr/bin/env bash
# =============================================================================
# log_queue.sh : fail queue overflow proofs and their bad inputs
# =============================================================================

# tests/formal/log_queue.sh [WORK] [ROOT]. WORK defaults to build/log_queue
# and ROOT, the checkout whose RTL is proven, to this one.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=$(realpath -m "${1:-$repo/build/log_queue}")
root=$(realpath "${2:-$repo}")

# Proof inputs
mkdir -p "$work"
cp "$here/equiv_cells.sv" "$here/log_queue_arrivals.sv" "$here/log_queue_producer.sv" \
   "$here/log_queue_writer.sv" "$here/log_queue.sby" "$work/"
for name in emt_clock_gate emt_unpack emt_ffe emt_cdr emt_dfe emt_fold emt_hit_counter \
            emt_log_ram emt_log_writer; do
    cp "$root/rtl/$name.sv" "$work/"
done

# Altered copies. Each edit must match exactly once. A copy that cannot be
# made is left out, so that its task ends in an error.
rm -f "$work/unpack_no_wait.sv" "$work/log_writer_depth_4.sv"
python3 - "$work" <<'PY'
import sys
work = sys.argv[1]

def alter(source, target, before, after):
    text = open(f"{work}/{source}").read()
    if text.count(before) != 1:
        print(f"{source}: edit for {target} matches {text.count(before)} times, not 1")
        return
    open(f"{work}/{target}", "w").write(text.replace(before, after))

wait = "assign wait_clear    = ~pipe_busy & ~half_valid & ~half_last;"
alter("emt_unpack.sv", "unpack_no_wait.sv", wait, "assign wait_clear    = 1'b1;")

depth = "parameter int QUEUE_DEPTH = 8"
alter("emt_log_writer.sv", "log_writer_depth_4.sv", depth, "parameter int QUEUE_DEPTH = 4")
PY

# Tasks, slowest first: task, expected result and, for a bad task, the
# checks of which one must fail. Without the wait, PDR may break any part of
# the spacing rule first.
tasks=(
    "depth_4 FAIL queue_never_full"
    "writer PASS"
    "end_gap_1 FAIL summary_never_dropped"
    "producer PASS"
    "no_wait FAIL fail_apart_from_end,fail_after_gap,end_after_gap"
)

# Two tasks at a time, each in its own folder and with its own time limit.
# PDR times vary from run to run on the same model.
for entry in "${tasks[@]}"; do
    read -r task want check <<< "$entry"
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
        wait -n || true
    done
    (
        start=$SECONDS
        rc=0
        cd "$work" && timeout 1200 sby -f -d "log_queue_$task" log_queue.sby "$task" > "log_queue_$task.log" 2>&1 || rc=$?
        echo "$rc $((SECONDS - start))" > "$work/log_queue_$task.run"
    ) &
done
wait

# Proofs must pass and bad tasks must fail on their own check with a
# counterexample. An error, a time-out or an unknown result fails either way.
status=0
for entry in "${tasks[@]}"; do
    read -r task want check <<< "$entry"
    read -r rc seconds < "$work/log_queue_$task.run"
    result=$(cat "$work/log_queue_$task/status" 2>/dev/null || echo "NONE")
    result=${result%% *}
    failed=$(sed -n 's/.*failed assertion [^ ]*[.]\([a-z_]*\) at .*/\1/p' "$work/log_queue_$task/logfile.txt" 2>/dev/null | sort -u | tr '\n' ' ' || true)
    if [ "$want" = FAIL ] && [ ! -e "$work/log_queue_$task/engine_0/trace.vcd" ]; then
        result="$result-without-trace"
    elif [ "$want" = FAIL ] && { [ "$(wc -w <<< "$failed")" -ne 1 ] || [[ ",$check," != *",${failed% },"* ]]; }; then
        result="$result-on-${failed// /,}"
    fi
    if [ "$result" = "$want" ] && { [ "$want" = FAIL ] || [ "$rc" -eq 0 ]; }; then
        echo "log_queue $task: expected $want, got $result in $seconds s ${failed}"
    else
        echo "log_queue $task: expected $want, got $result in $seconds s (sby exit $rc) ${failed}MISMATCH"
        status=1
    fi
done
echo "total $SECONDS s"
exit $status
