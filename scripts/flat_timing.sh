#!/usr/bin/env bash
# usage: scripts/flat_timing.sh OUTPUT_DIR [MODE_CORNER ...]
# Inputs come from FLAT_TOP_NETLIST, FLAT_QUAD_NETLIST and, for each corner,
# FLAT_TOP_SPEF_SS, FLAT_TOP_SPEF_FF, FLAT_QUAD_SPEF_SS and FLAT_QUAD_SPEF_FF.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/flat_timing.sh OUTPUT_DIR [MODE_CORNER ...]}
shift
sessions=("$@")
[ ${#sessions[@]} -gt 0 ] || sessions=(func_SS func_FF shift_SS shift_FF)
rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

export THREADS=${THREADS:-2}
command -v sta >/dev/null || { echo "FLAT TIMING FAIL: sta not found" | tee -a "$summary"; exit 1; }

for session in "${sessions[@]}"; do
    mode=${session%_*}
    corner=${session#*_}
    top_spef=FLAT_TOP_SPEF_$corner
    quad_spef=FLAT_QUAD_SPEF_$corner
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out/$session \
        FLAT_TOP_SPEF=${!top_spef:-} FLAT_QUAD_SPEF=${!quad_spef:-} \
        timeout 30m sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$out/$session.log" 2>&1
    status=$?

    # a session that ends without its verdict has crashed or timed out
    if [ -s "$out/$session/summary.txt" ] && [ "$status" -le 1 ]; then
        cat "$out/$session/summary.txt" >> "$summary"
    else
        echo "FAIL $session run: sta ended with status $status, log in $out/$session.log" >> "$summary"
    fi
done

expected=$((7 * ${#sessions[@]}))
checks=$(grep -c "^\(PASS\|FAIL\) " "$summary")
failed=$(grep -c "^FAIL " "$summary")
cat "$summary"
if [ "$failed" -eq 0 ] && [ "$checks" -eq "$expected" ]; then
    echo "FLAT TIMING PASS: $checks checks in ${#sessions[@]} sessions" | tee -a "$summary"
    exit 0
fi
echo "FLAT TIMING FAIL: $failed of $checks checks failed, $expected expected" | tee -a "$summary"
exit 1
