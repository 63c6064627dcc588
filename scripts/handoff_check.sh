#!/usr/bin/env bash
# usage: scripts/handoff_check.sh OUTPUT_DIR SDC_DIR [BLOCK_MODE ...]
# Reads SDC_DIR/BLOCK_MODE.sdc with the hand-off views of BLOCK at SS and FF.
# The views come from BUILD (build/ by default).
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/handoff_check.sh OUTPUT_DIR SDC_DIR [BLOCK_MODE ...]}
sdc_dir=${2:?usage: scripts/handoff_check.sh OUTPUT_DIR SDC_DIR [BLOCK_MODE ...]}
shift 2
sessions=("$@")
[ ${#sessions[@]} -gt 0 ] || sessions=(l1d_quad_func l1d_quad_shift l1d_func l1d_shift)
build=${BUILD:-build}
rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
command -v sta >/dev/null || { echo "HANDOFF CHECK FAIL: sta not found" | tee -a "$summary"; exit 1; }

for session in "${sessions[@]}"; do
    block=${session%_*}
    mode=${session##*_}
    for corner in SS FF; do
        role=$([ $corner = SS ] && echo slow || echo fast)
        models=""
        [ "$block" = l1d ] && models=$build/l1d_quad/views/l1d_quad_$role.lib
        run=$out/${session}_$corner
        HANDOFF_BLOCK=$block HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SDC=$sdc_dir/$session.sdc \
        HANDOFF_NETLIST=$build/$block/6_final.v HANDOFF_SPEF=$build/$block/6_final.spef \
        HANDOFF_MODELS=$models HANDOFF_OUT=$run \
            timeout 20m sta -no_init -no_splash -exit scripts/handoff_check.tcl > "$run.log" 2>&1
        status=$?
        if [ -s "$run/summary.txt" ] && [ "$status" -le 1 ]; then
            cat "$run/summary.txt" >> "$summary"
        else
            echo "FAIL $block $mode $corner run: sta ended with status $status, log in $run.log" >> "$summary"
        fi
    done
done

expected=$((4 * 2 * ${#sessions[@]}))
checks=$(grep -c "^\(PASS\|FAIL\) " "$summary")
failed=$(grep -c "^FAIL " "$summary")
cat "$summary"
if [ "$failed" -eq 0 ] && [ "$checks" -eq "$expected" ]; then
    echo "HANDOFF CHECK PASS: $checks checks in $((2 * ${#sessions[@]})) sessions" | tee -a "$summary"
    exit 0
fi
echo "HANDOFF CHECK FAIL: $failed of $checks checks failed, $expected expected" | tee -a "$summary"
exit 1
