#!/usr/bin/env bash
# =============================================================================
# own_checks.sh : project's own checks on the final results
# =============================================================================

# bash scripts/own_checks.sh [FLOW_BUILD], FLOW_BUILD defaulting to
# build/kendang_emt. The parasitics are the flow's 6_final.spef, or else the
# sign-off command's extraction of each corner. For a functional ECO's build,
# TREE_BUILD names the build whose tree step it kept, RTL_DESIGN the patched
# design.json, and SPARES=1 adds the spare cell checks.
set -uo pipefail
if [ $# -gt 0 ]; then
    FLOW_BUILD=$(realpath -m "$1")
fi
cd "$(dirname "$0")/.."
FLOW_BUILD=${FLOW_BUILD:-$PWD/build/kendang_emt}

RESULTS=$FLOW_BUILD/results
OUT=$FLOW_BUILD/own_checks
SIGNOFF_PARASITICS=${SIGNOFF_PARASITICS:-$PWD/build/signoff/kendang_emt/parasitics}
TIME_LIMIT=4h

# Every OpenROAD session of the checks, and the sessions they start per corner
THREADS=4

rm -rf "$OUT"
mkdir -p "$OUT"

passed=0
failed=0

record() {
    local name=$1
    local status=$2
    local log=$OUT/$name.log
    grep -v -E "^(OpenROAD|Features included|This program is licensed|Components of this program|\[INFO|\[WARNING)" "$log" \
        | tail -n 20 | sed 's/^/    /'
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (see $log)"
    fi
}

# A check whose input is missing fails without running
missing() {
    local name=$1
    shift
    for file in "$@"; do
        if [ ! -e "$file" ]; then
            echo "missing input $file" > "$OUT/$name.log"
            record "$name" 1
            return 0
        fi
    done
    return 1
}

# Parasitics of one corner
spef_of() {
    if [ -f "$RESULTS/6_final.spef" ]; then
        echo "$RESULTS/6_final.spef"
    else
        echo "$SIGNOFF_PARASITICS/$1.spef"
    fi
}

database=$RESULTS/6_final.odb

# =============================================================================
# Clock trees
# =============================================================================

if [ -f "$RESULTS/6_final.spef" ]; then
    tree_spef=$RESULTS/6_final.spef
    tree_inputs=("$database" "$tree_spef")
else
    tree_spef=$SIGNOFF_PARASITICS
    tree_inputs=("$database" "$tree_spef/SS.spef" "$tree_spef/TT.spef" "$tree_spef/FF.spef")
fi
if ! missing clock_trees "${tree_inputs[@]}"; then
    CLOCK_DB=$database CLOCK_SPEF=$tree_spef CLOCK_OUT=$OUT/clock_trees \
        timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/clock_trees.tcl > "$OUT/clock_trees.log" 2>&1
    record clock_trees $?
fi

# A copy with a register file's write clock on the rec_clk root must fail
if ! missing clock_trees_bad "$database"; then
    GOOD_DB=$database BAD_DB=$OUT/bad_root.odb \
        openroad -exit -no_init -threads $THREADS tests/cases/clock_trees_bad_root.tcl > "$OUT/clock_trees_bad_make.log" 2>&1 &&
      ! CLOCK_DB=$OUT/bad_root.odb CLOCK_OUT=$OUT/clock_trees_bad CLOCK_CORNERS=SS \
        timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/clock_trees.tcl > "$OUT/clock_trees_bad.log" 2>&1
    record clock_trees_bad $?
fi

# =============================================================================
# Threshold voltage share
# =============================================================================

if ! missing vt_share "$database"; then
    VT_DB=$database timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/vt_share.tcl > "$OUT/vt_share.log" 2>&1
    record vt_share $?
    GOOD_DB=$database BAD_DB=$OUT/bad_slvt.odb \
        openroad -exit -no_init -threads $THREADS tests/cases/vt_share_bad_slvt.tcl > "$OUT/vt_share_bad_make.log" 2>&1 &&
      ! VT_DB=$OUT/bad_slvt.odb timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/vt_share.tcl > "$OUT/vt_share_bad.log" 2>&1
    record vt_share_bad $?
fi

# =============================================================================
# Hold
# =============================================================================

if ! missing tt_hold "$database" "$(spef_of TT)"; then
    TT_DB=$database TT_SPEF=$(spef_of TT) TT_OUT=$OUT/tt_hold \
        timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/tt_hold.tcl > "$OUT/tt_hold.log" 2>&1
    record tt_hold $?

    # The same check with 60 ps of hold uncertainty on every clock must fail
    # on a negative slack, not on a crash
    ! TT_DB=$database TT_SPEF=$(spef_of TT) TT_OUT=$OUT/tt_hold_bad \
        TT_EXTRA_SDC=tests/cases/tt_hold_bad_uncertainty.sdc \
        timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/tt_hold.tcl > "$OUT/tt_hold_bad.log" 2>&1 &&
      grep -q -E "worst hold slack +-[0-9]" "$OUT/tt_hold_bad.log"
    record tt_hold_bad $?
fi

for corner in SS TT FF; do
    name=hold_breakdown_$corner
    if ! missing "$name" "$database" "$(spef_of $corner)"; then
        HOLD_DB=$database HOLD_CORNER=$corner HOLD_SPEF=$(spef_of $corner) HOLD_OUT=$OUT/hold_breakdown \
            timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/hold_breakdown.tcl > "$OUT/$name.log" 2>&1
        record "$name" $?
    fi
done

# Hold cells grown to 15% of the cell area must fail on the budget, whatever
# the hold area of the database
if ! missing hold_breakdown_bad "$database" "$(spef_of SS)"; then
    GOOD_DB=$database BAD_DB=$OUT/bad_hold.odb \
        openroad -exit -no_init -threads $THREADS tests/cases/hold_breakdown_bad_area.tcl > "$OUT/hold_breakdown_bad_make.log" 2>&1 &&
      ! HOLD_DB=$OUT/bad_hold.odb HOLD_CORNER=SS HOLD_SPEF=$(spef_of SS) HOLD_OUT=$OUT/hold_breakdown_bad \
        timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/hold_breakdown.tcl > "$OUT/hold_breakdown_bad.log" 2>&1 &&
      grep -q "of the standard-cell area, over 10%" "$OUT/hold_breakdown_bad.log"
    record hold_breakdown_bad $?
fi

# The ECO's removal must refuse an empty list and a list with a clock buffer,
# and leave every instance in place
if ! missing eco_bad_removal "$database"; then
    ECO_DB=$database timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS tests/cases/eco_bad_removal.tcl > "$OUT/eco_bad_removal.log" 2>&1 &&
      grep -q "^eco_bad_removal: both lists refused" "$OUT/eco_bad_removal.log"
    record eco_bad_removal $?
fi

# The ECO's routing must route again only after a stop on a pin of the design
# without an access point, with that net's wire destroyed, and must refuse
# any other stop, a repeated one, and a missing or failing violation report
if ! missing eco_bad_route "$database"; then
    ECO_DB=$database ECO_ROUTE_WORK=$OUT/eco_bad_route timeout "$TIME_LIMIT" \
      openroad -exit -no_init -threads $THREADS tests/cases/eco_bad_route.tcl > "$OUT/eco_bad_route.log" 2>&1 &&
      grep -q "^eco_bad_route: bad stops and reports refused" "$OUT/eco_bad_route.log"
    record eco_bad_route $?
fi

# =============================================================================
# DFE loop
# =============================================================================

# On the sign-off command's extraction where it exists. The same check with
# 600 ps of setup uncertainty on core_clk must fail on a negative slack.
dfe_spef=$SIGNOFF_PARASITICS/SS.spef
[ -f "$dfe_spef" ] || dfe_spef=$(spef_of SS)
if ! missing dfe_loop "$database" "$dfe_spef"; then
    DFE_DB=$database DFE_SPEF=$dfe_spef \
        timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/dfe_loop.tcl > "$OUT/dfe_loop.log" 2>&1
    record dfe_loop $?
    ! DFE_DB=$database DFE_SPEF=$dfe_spef DFE_EXTRA_SDC=tests/cases/dfe_loop_bad_uncertainty.sdc \
        timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/dfe_loop.tcl > "$OUT/dfe_loop_bad.log" 2>&1 &&
      grep -q -E "worst setup slack +-[0-9]" "$OUT/dfe_loop_bad.log"
    record dfe_loop_bad $?
fi

# =============================================================================
# Reset to port
# =============================================================================

# The same check with a bound of 100 ps must fail
if ! missing reset_ports "$database" "$(spef_of SS)"; then
    RESET_DB=$database RESET_SPEF=$(spef_of SS) \
        timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/reset_ports.tcl > "$OUT/reset_ports.log" 2>&1
    record reset_ports $?
    ! RESET_DB=$database RESET_SPEF=$(spef_of SS) RESET_BOUND_PS=100 \
        timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/reset_ports.tcl > "$OUT/reset_ports_bad.log" 2>&1
    record reset_ports_bad $?
fi

# =============================================================================
# Scan chains
# =============================================================================

# The tree step ran in the flow build, which is this build without its _eco
# suffix. A flow build without the suffix holds both databases itself.
tree_build=${TREE_BUILD:-${FLOW_BUILD%_eco}}
tree_results=$tree_build/results
if ! missing chains_cts "$tree_results/4_cts.odb" "$tree_results/scan_chains.txt"; then
    CHAIN_DB=$tree_results/4_cts.odb CHAIN_FILE=$tree_results/scan_chains.txt \
        timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/check_chains.tcl > "$OUT/chains_cts.log" 2>&1
    record chains_cts $?
fi

if ! missing chains_final "$database" "$RESULTS/scan_chains.txt"; then
    CHAIN_DB=$database CHAIN_FILE=$RESULTS/scan_chains.txt \
        timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/check_chains.tcl > "$OUT/chains_final.log" 2>&1
    record chains_final $?
fi

# Chain 0 without its first lockup latch, and chain 0 with a rec flop moved
# behind a core flop, must each fail chain 0
if ! missing chains_bad_lockup "$database" "$RESULTS/scan_chains.txt"; then
    GOOD_DB=$database BAD_DB=$OUT/bad_lockup.odb \
        openroad -exit -no_init -threads $THREADS tests/cases/chains_bad_lockup.tcl > "$OUT/chains_bad_lockup_make.log" 2>&1 &&
      ! CHAIN_DB=$OUT/bad_lockup.odb CHAIN_FILE=$RESULTS/scan_chains.txt \
        timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/check_chains.tcl > "$OUT/chains_bad_lockup.log" 2>&1 &&
      grep -q "^FAIL  scan.chain0:" "$OUT/chains_bad_lockup.log"
    record chains_bad_lockup $?
fi

if ! missing chains_bad_order "$database" "$RESULTS/scan_chains.txt"; then
    GOOD_DB=$database BAD_DB=$OUT/bad_order.odb CHAIN_FILE=$RESULTS/scan_chains.txt \
        openroad -exit -no_init -threads $THREADS tests/cases/chains_bad_order.tcl > "$OUT/chains_bad_order_make.log" 2>&1 &&
      ! CHAIN_DB=$OUT/bad_order.odb CHAIN_FILE=$RESULTS/scan_chains.txt \
        timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS scripts/check_chains.tcl > "$OUT/chains_bad_order.log" 2>&1 &&
      grep -q "^FAIL  scan.order.chain0:" "$OUT/chains_bad_order.log"
    record chains_bad_order $?
fi

# =============================================================================
# Simulations
# =============================================================================

if ! missing scan_shift_sim "$RESULTS/6_final.v" "$RESULTS/scan_chains.txt"; then
    timeout "$TIME_LIMIT" python3 scripts/scan_shift_sim.py --netlist "$RESULTS/6_final.v" \
        --chains "$RESULTS/scan_chains.txt" --work "$OUT/scan_shift_sim" > "$OUT/scan_shift_sim.log" 2>&1
    record scan_shift_sim $?
fi

rtl_design=${RTL_DESIGN:-design.json}
if ! missing reset_x_sim "$rtl_design"; then
    timeout "$TIME_LIMIT" python3 scripts/reset_x_sim.py --root . --design "$rtl_design" \
        --work "$OUT/reset_x_sim" > "$OUT/reset_x_sim.log" 2>&1
    record reset_x_sim $?
fi

# =============================================================================
# Spare cells
# =============================================================================

# A copy without the group nearest the centre, and with a spare input on a
# logic net, must fail on both
if [ "${SPARES:-0}" = 1 ] && ! missing spares "$database"; then
    SPARE_DB=$database timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS \
        scripts/check_spares.tcl > "$OUT/spares.log" 2>&1
    record spares $?
    GOOD_DB=$database BAD_DB=$OUT/bad_spares.odb \
        openroad -exit -no_init -threads $THREADS tests/cases/spares_bad_group.tcl > "$OUT/spares_bad_make.log" 2>&1 &&
      ! SPARE_DB=$OUT/bad_spares.odb timeout "$TIME_LIMIT" openroad -exit -no_init -threads $THREADS \
        scripts/check_spares.tcl > "$OUT/spares_bad.log" 2>&1 &&
      grep -q "^FAIL  spares.reach:" "$OUT/spares_bad.log" && grep -q "^FAIL  spares.tie:" "$OUT/spares_bad.log"
    record spares_bad $?
fi

echo "own_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
