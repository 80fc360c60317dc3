#!/usr/bin/env bash
# =============================================================================
# reset_proofs.sh : proofs of the release 1.2 core reset controller
# =============================================================================

# tests/formal/reset_proofs.sh [WORK] [ROOT]. WORK defaults to
# build/reset_proofs and ROOT, the checkout whose RTL is proven, to this one.
# Release 1.1 is ROOT's rtl/. The script runs make eco-source in ROOT and
# takes release 1.2 from ROOT's build/release_1_2/rtl.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=$(realpath -m "${1:-$repo/build/reset_proofs}")
root=$(realpath "${2:-$repo}")

mkdir -p "$work"
make -C "$root" eco-source > "$work/eco_source.log" 2>&1 || { cat "$work/eco_source.log"; exit 1; }
patched="$root/build/release_1_2/rtl"

# Proof inputs
cp "$here/reset_clocks.sv" "$here/reset_sequence.sv" "$here/reset_ports.sv" \
   "$here/reset_release_miter.sv" "$here/reset_sequence.sby" "$here/reset_ports.sby" \
   "$here/reset_release_equiv.sby" "$work/"
for name in emt_reset_ctrl emt_reset_sync emt_sync emt_record_port emt_host_port; do
    cp "$patched/$name.sv" "$work/"
done
cp "$root/rtl/emt_reset_ctrl.sv" "$work/ctrl_release_1_1.sv"

# Altered copies. Each edit must match as often as given. A copy that
# cannot be made is left out, so that its task ends in an error while the
# other tasks still run.
rm -f "$work/ctrl_release_1_1_miter.sv" "$work/ctrl_port_copy_plain.sv" "$work/record_port_unreset.sv"
python3 - "$work" <<'PY'
import re
import sys
work = sys.argv[1]

def alter(source, target, edits):
    text = open(f"{work}/{source}").read()
    for before, after, count in edits:
        if text.count(before) != count:
            print(f"{source}: edit for {target} matches {text.count(before)} times, not {count}")
            return
        text = text.replace(before, after)
    open(f"{work}/{target}", "w").write(text)

alter("ctrl_release_1_1.sv", "ctrl_release_1_1_miter.sv",
      [("module emt_reset_ctrl (", "module emt_reset_ctrl_release_1_1 (", 1)])

# The ports' copies of the core reset taken from core_rst_n alone
text = open(f"{work}/emt_reset_ctrl.sv").read()
copy = re.compile(r"(emt_sync core_into_(?:rec|host) \(\s*\.clk \(\w+\),\s*\.d\s+\()([^;]*?)(\),\s*\.q)")
found = copy.findall(text)
if len(found) != 2 or any(d == "core_rst_n" for _, d, _ in found):
    print(f"emt_reset_ctrl.sv: port copy inputs {[d for _, d, _ in found]}")
else:
    open(f"{work}/ctrl_port_copy_plain.sv", "w").write(copy.sub(r"\g<1>core_rst_n\g<3>", text))

ready = "    if (!rst_n) begin\n      ready <= 1'b0;\n"
alter("emt_record_port.sv", "record_port_unreset.sv",
      [(ready, "    if (!rst_n) begin\n      ready <= committed < 7'd32;\n", 1)])
PY

# Tasks, slowest first: file, task, expected result
tasks=(
    "reset_ports record PASS"
    "reset_ports port_copy_plain FAIL"
    "reset_ports host PASS"
    "reset_ports ready_unreset FAIL"
    "reset_ports no_release_rule FAIL"
    "reset_sequence record PASS"
    "reset_sequence host PASS"
    "reset_sequence core PASS"
    "reset_release_equiv proof PASS"
    "reset_release_equiv short_pulse FAIL"
    "reset_sequence hold_release_1_1 FAIL"
    "reset_ports release_1_1 FAIL"
    "reset_sequence release_1_1 FAIL"
    "reset_sequence hold PASS"
    "reset_sequence scope_each_assertion FAIL"
)

# Four tasks at a time, each with its own time limit. Each task has its own
# folder, given with -d, so that the tasks of one file keep separate status
# databases. The record task of reset_ports.sby takes 160 s on a quiet
# machine, 380 s at a load of 15 and over 600 s beside the rest of CI, so
# the limit is 1500 s.
for entry in "${tasks[@]}"; do
    read -r file task want <<< "$entry"
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n || true
    done
    (
        start=$SECONDS
        rc=0
        cd "$work" && timeout 1500 sby -f -d "${file}_$task" "$file.sby" "$task" > "${file}_$task.log" 2>&1 || rc=$?
        echo "$rc $((SECONDS - start))" > "$work/${file}_$task.run"
    ) &
done
wait

# Proofs must pass and bad tasks must fail with a counterexample. An error,
# a time-out or an unknown result fails either way.
status=0
for entry in "${tasks[@]}"; do
    read -r file task want <<< "$entry"
    read -r rc seconds < "$work/${file}_$task.run"
    result=$(cat "$work/${file}_$task/status" 2>/dev/null || echo "NONE")
    result=${result%% *}
    if [ "$want" = FAIL ] && [ ! -e "$work/${file}_$task/engine_0/trace.vcd" ]; then
        result="$result-without-trace"
    fi
    failed=$(sed -n 's/.*failed assertion [^.]*\.\([^ ]*\) .*/\1/p' "$work/${file}_$task/logfile.txt" 2>/dev/null | sort -u | tr '\n' ' ' || true)
    if [ "$result" = "$want" ] && { [ "$want" = FAIL ] || [ "$rc" -eq 0 ]; }; then
        echo "$file $task: expected $want, got $result in $seconds s ${failed}"
    else
        echo "$file $task: expected $want, got $result in $seconds s (sby exit $rc) ${failed}MISMATCH"
        status=1
    fi
done
echo "total $SECONDS s"
exit $status
