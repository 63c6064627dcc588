#!/usr/bin/env bash
# usage: scripts/top_model_hold.sh OUTPUT_DIR [CORNER ...]
# Models come from TMH_MODELS, the top's views folder by default.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/top_model_hold.sh OUTPUT_DIR [CORNER ...]}
shift
corners=("$@")
[ ${#corners[@]} -gt 0 ] || corners=(SS TT FF)
build=${BUILD:-build}
models=${TMH_MODELS:-$build/l1d/views}
export BUILD=$build THREADS=${THREADS:-1}
export TMH_NETLIST=${TMH_NETLIST:-$build/l1d/6_final.v} TMH_SPEF=${TMH_SPEF:-$build/l1d/6_final.spef}
rm -rf "$out"
mkdir -p "$out"

fail() {
    echo "TOP MODEL HOLD FAIL: $1"
    exit 1
}
command -v sta >/dev/null || fail "sta not found"

session() {
    local view=$1 corner=$2 result=$3
    TMH_VIEW=$view TMH_CORNER=$corner TMH_RESULT=$result TMH_WRAPPER=$out/l1d_wrapper.v \
        timeout 30m sta -no_init -no_splash -exit scripts/top_model_hold.tcl > "$result.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ ! -s "$result" ]; then
        fail "$view session at $corner ended with status $status, log in $result.log"
    fi
}

tables=()
for corner in "${corners[@]}"; do
    role=$(case $corner in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac)
    [ -n "$role" ] || fail "unknown corner $corner"
    export TMH_MODEL=$models/l1d_$role.lib TMH_EARLY_MODEL=$models/l1d_${role}_early.lib
    export TMH_QUAD_MODEL=$build/l1d_quad/views/l1d_quad_$role.lib
    for file in "$TMH_MODEL" "$TMH_EARLY_MODEL" "$TMH_QUAD_MODEL" "$TMH_NETLIST" "$TMH_SPEF"; do
        [ -s "$file" ] || fail "$file is missing"
    done
    session top "$corner" "$out/top_$corner.tsv"
    session model "$corner" "$out/model_$corner.tsv"
    tables+=("$corner" "$out/top_$corner.tsv" "$out/model_$corner.tsv")
done

scripts/top_model_hold.py "${tables[@]}" > "$out/comparison.txt"
status=$?
cat "$out/comparison.txt"
exit $status
