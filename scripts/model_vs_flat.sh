#!/usr/bin/env bash
# usage: scripts/model_vs_flat.sh OUTPUT_DIR [CORNER ...]
# Models come from MVF_MODELS (the quadrant's views folder), and a second set
# from MVF_BASELINE_MODELS is timed on the same paths where it is given.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/model_vs_flat.sh OUTPUT_DIR [CORNER ...]}
shift
corners=("$@")
[ ${#corners[@]} -gt 0 ] || corners=(SS FF)
build=${BUILD:-build}
models=${MVF_MODELS:-$build/l1d_quad/views}
baseline=${MVF_BASELINE_MODELS:-}
export THREADS=${THREADS:-1} MVF_COUNT=${MVF_COUNT:-20}
export MVF_TOP_NETLIST=${MVF_TOP_NETLIST:-$build/l1d/6_final.v} MVF_TOP_SPEF=${MVF_TOP_SPEF:-$build/l1d/6_final.spef}
export MVF_QUAD_NETLIST=${MVF_QUAD_NETLIST:-$build/l1d_quad/6_final.v} MVF_QUAD_SPEF=${MVF_QUAD_SPEF:-$build/l1d_quad/6_final.spef}
rm -rf "$out"
mkdir -p "$out"
command -v sta >/dev/null || { echo "MODEL VS FLAT FAIL: sta not found"; exit 1; }

session() {
    local view=$1 corner=$2 model=$3 result=$4
    MVF_VIEW=$view MVF_CORNER=$corner MVF_MODEL=$model MVF_LIST=$out/paths_$corner.tsv \
    MVF_SDC=$out/top_$corner.sdc MVF_RESULT=$result \
        timeout 30m sta -no_init -no_splash -exit scripts/model_vs_flat.tcl > "$result.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ ! -s "$result" ]; then
        echo "MODEL VS FLAT FAIL: $view session at $corner ended with status $status, log in $result.log"
        exit 1
    fi
}

tables=()
for corner in "${corners[@]}"; do
    role=$(case $corner in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac)
    session model "$corner" "$models/l1d_quad_$role.lib" "$out/model_$corner.tsv"
    session flat "$corner" "" "$out/flat_$corner.tsv"
    tables+=("$corner" "$out/model_$corner.tsv" "$out/flat_$corner.tsv")
    if [ -n "$baseline" ]; then
        session model "$corner" "$baseline/l1d_quad_$role.lib" "$out/baseline_$corner.tsv"
        tables+=("$out/baseline_$corner.tsv")
    else
        tables+=("-")
    fi
done

scripts/model_vs_flat.py "${tables[@]}" > "$out/comparison.txt"
status=$?
cat "$out/comparison.txt"
exit $status
