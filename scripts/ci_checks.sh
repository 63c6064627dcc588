#!/usr/bin/env bash
# runs one list of checks in order and prints one summary line
# usage: scripts/ci_checks.sh [landing|signoff]
set -uo pipefail
cd "$(dirname "$0")/.."

list=${1:-landing}
logs=build/test/$list
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    local minutes=$2
    shift 2
    local start=$SECONDS
    if timeout "${minutes}m" "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    fi
}

landing() {
    # specification's checks on the sources
    step signoff_function 60 signoff run signoff/l1d.toml --only lock,design,bench,mutants,coverage
    step signoff_quad_function 20 signoff run signoff/l1d_quad.toml --only lock,design

    # project's own checks on the sources
    step gather_depths 20 scripts/gather_depths.py
    step four_state 10 make four-state
    step four_state_selftest 10 make four-state-selftest
    step sram_clock 10 make sram-clock
    step sram_clock_selftest 10 make sram-clock-selftest

    # partition through global placement
    step quad_place 60 make quad-global-place
    step quad_floorplan_targets 5 make quad-check-floorplan
    step quad_early 20 signoff run signoff/l1d_quad.toml --early build/l1d_quad/3_global_place.odb
    step quad_scan_shift 20 make scan-shift BLOCK=l1d_quad DB=build/l1d_quad/3_place.odb
    step target_scripts_selftest 10 make checks-selftest-ci
    step model_vs_flat_selftest 5 make model-vs-flat-selftest
    step sram_gates_selftest 5 make sram-gates-selftest

    # top level from its netlist
    step top_synth 30 make top-synth
    step top_early 20 signoff run signoff/l1d.toml --early build/l1d/1_synth.v
}

# Whole sign-off after make has built both levels to GDS with their views.
# The command's two runs go alongside the project's own scripts, which read
# only the builds: the quadrant's run first, because the top's check of the
# levels reads its report. The budget tables (the top's IR items) and the
# targets read both runs' reports and come last.
signoff_runs() {
    passed=0
    failed=0
    failures=()
    # SIGNOFF_RECORD=1 has both runs write their figures to runs/signoff.csv,
    # for a build whose figures are to become the recorded ones.
    step signoff_quad 240 signoff run signoff/l1d_quad.toml ${SIGNOFF_RECORD:+--record}
    step signoff_top 480 signoff run signoff/l1d.toml ${SIGNOFF_RECORD:+--record}
    echo "$passed $failed ${failures[*]}" > "$logs/signoff_runs.counts"
}

signoff() {
    rm -f "$logs/signoff_runs.counts"
    signoff_runs > "$logs/signoff_runs.out" 2>&1 &
    local runs=$!
    step flat_timing 60 make flat-timing
    step flat_excerpts 5 make flat-excerpts
    step handoff_sdc 20 make handoff-sdc
    step handoff_check 40 make handoff-check
    step handoff_check_selftest 20 make handoff-check-selftest
    step model_vs_flat 40 make model-vs-flat
    step top_model_hold 30 make top-model-hold
    step top_model_hold_selftest 30 make top-model-hold-selftest
    step scan_shift_quad 30 make scan-shift BLOCK=l1d_quad DB=build/l1d_quad/6_final.odb
    step sram_gates 5 make sram-gates
    step scan_shift_top 60 make scan-shift-top
    step four_state 10 make four-state
    wait $runs
    cat "$logs/signoff_runs.out"
    if [ -s "$logs/signoff_runs.counts" ]; then
        local runs_passed runs_failed runs_failures
        read -r runs_passed runs_failed runs_failures < "$logs/signoff_runs.counts"
        passed=$((passed + runs_passed))
        failed=$((failed + runs_failed))
        failures+=($runs_failures)
    else
        failed=$((failed + 1))
        failures+=(signoff_runs)
        echo "FAIL signoff_runs: the two sign-off runs ended without their counts"
    fi
    step budgets 40 make budgets
    step targets 30 make targets
}

case $list in
    landing) landing ;;
    signoff) signoff ;;
    *) echo "unknown list $list"; exit 2 ;;
esac

echo "${failures[*]:+failed: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
