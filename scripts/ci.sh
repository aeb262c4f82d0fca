#!/usr/bin/env bash
# Checks of every landing; prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LEVELS="weq_slice weq_top"
LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

# A step runs in the foreground or, with &, beside the others; its status goes to a file.
step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$LOGS/$name.log" 2>&1
    local status=$?
    echo "$status $((SECONDS - start))" > "$LOGS/$name.status"
    if [ $status -eq 0 ]; then
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -15 "$LOGS/$name.log" | sed 's/^/    /'
    fi
}

# The sign-off command's verdict decides: PARTIAL and OPEN exit 0, FAIL and ERROR don't.
signoff_step() {
    signoff run "$@"
}

# Model
step model_tests python3 -m pytest -q tests/test_model.py

# Function at each level, beside the flow, with coverage since the RTL freeze
for level in $LEVELS; do
    step "function_$level" signoff_step "signoff/$level.toml" \
        --only lock,design,bench,mutants,coverage --out "build/signoff_ci/$level.function" &
done

# Four-state reset check on the RTL
step xcheck make xcheck THREADS=2

# Bench runs on the RTL with the core-side access check
step access_check make access-check THREADS=2

last_stage() {
    local level=$1
    for stage in 13_finish 12_eco 11_detail_route 10_global_route 9_clock_tree 8_detail_place; do
        if [ -f "build/$level/$stage.odb" ]; then
            echo "$stage"
            return
        fi
    done
    echo none
}

# Flow at full size through detailed routing. A level that has routed once must reach
# its finishing step; the others are judged at the last step that they reached.
ROUTED_LEVELS="weq_slice weq_top"
for level in $LEVELS; do
    if [[ " $ROUTED_LEVELS " == *" $level "* ]]; then
        step "flow_$level" make "route-$level" THREADS="$THREADS"
    else
        make -k "route-$level" THREADS="$THREADS" > "$LOGS/flow_$level.log" 2>&1
        echo "NOTE flow_$level has not routed yet and reached $(last_stage "$level"), see $LOGS/flow_$level.log"
    fi
done

# Equivalence of each routed level's finished netlist with its RTL
for level in $ROUTED_LEVELS; do
    step "equiv_$level" make "equiv-$level" THREADS="$THREADS"
done

# Placed layouts: constraints and taps; last step: flow reports; floorplan and scan targets; scan shift
for level in $LEVELS; do
    step "early_$level" signoff_step "signoff/$level.toml" \
        --early "build/$level/8_detail_place.def" --out "build/signoff_ci/$level.early" &
done
for level in $LEVELS; do
    stage=$(last_stage "$level")
    if [[ " $ROUTED_LEVELS " == *" $level "* ]]; then
        stage=13_finish
    fi
    step "flow_checks_$level" python3 scripts/check_flow.py "$level" --stage "$stage"
    step "floorplan_$level" python3 scripts/check_floorplan.py "$level" --pending signoff/pending
done
step scan_shift make scan-shift THREADS=4
step scan_shift_negative make scan-shift-negative THREADS=4
wait

passed=0
failed=0
failures=()
for status in "$LOGS"/*.status; do
    name=$(basename "$status" .status)
    if [ "$(cut -d' ' -f1 "$status")" = 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
