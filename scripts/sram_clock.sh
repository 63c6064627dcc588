#!/usr/bin/env bash
# usage: scripts/sram_clock.sh [OUTPUT_DIR [REPLACEMENT.sv ...]]
# A replacement takes the place of the design file with the same base name.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-${BUILD:-build}/checks/sram_clock}
shift $(( $# > 0 ? 1 : 0 ))
mkdir -p "$out"

fail() {
    echo "SRAM-CLOCK FAIL: $*"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# quadrant files with replacements
design_files=$(python3 -c 'import json; print("\n".join(json.load(open("designs/l1d_quad.json"))["files"]))') \
    || fail "cannot read the file list from designs/l1d_quad.json"
sources=()
for file in $design_files; do
    for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            file=$replacement
        fi
    done
    [ -f "$file" ] || fail "missing source $file"
    sources+=("$file")
done
for replacement in "$@"; do
    printf '%s\n' "${sources[@]}" | grep -qx "$replacement" || fail "$replacement replaces no design file"
done
[ -f tests/sram_clock_tb.sv ] || fail "missing source tests/sram_clock_tb.sv"
sources+=(models/*.sv tests/sram_clock_tb.sv)

# Icarus reports each constant select in an always_comb as a "sorry"; those lines are dropped.
iverilog -g2012 -s sram_clock_tb -o "$out/sram_clock.vvp" "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects in always_\* processes" "$out/compile.log"
[ $status -eq 0 ] || fail "iverilog exit status $status, log in $out/compile.log"

timeout 60 vvp -n "$out/sram_clock.vvp" > "$out/run.log" 2>&1
status=$?
grep -E "^(sram-clock|SRAM-CLOCK)" "$out/run.log"
[ $status -ne 124 ] || fail "simulation ran past 60 s"
grep -q "^SRAM-CLOCK FAIL" "$out/run.log" && exit 1
[ $status -eq 0 ] || fail "vvp exit status $status, log in $out/run.log"
grep -q "^SRAM-CLOCK PASS" "$out/run.log" || fail "no result line in $out/run.log"
exit 0
