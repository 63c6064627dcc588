#!/usr/bin/env bash
# usage: scripts/scan_shift.sh BLOCK DATABASE OUTPUT_DIR [NETLIST]
# Without NETLIST the netlist is written from DATABASE first.
set -uo pipefail
cd "$(dirname "$0")/.."

block=${1:-}
database=${2:-}
out=${3:-}

fail() {
    echo "SCAN-SHIFT FAIL: $*"
    exit 2
}

[ -n "$block" ] && [ -n "$database" ] && [ -n "$out" ] || fail "usage: scripts/scan_shift.sh BLOCK DATABASE OUTPUT_DIR [NETLIST]"
for tool in openroad python3 verilator; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ] || fail "FLOW_HOME does not hold the ASAP7 platform"
design=designs/$block.json
[ "$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')" = "$block" ] && design=design.json
[ -f "$design" ] || fail "no design description for $block"
rm -rf "$out"
mkdir -p "$out"

# netlist from the database
netlist=${4:-}
if [ -z "$netlist" ]; then
    [ -f "$database" ] || fail "missing database $database"
    netlist=$out/$block.v
    SCAN_DB=$database SCAN_NETLIST=$netlist timeout 600 openroad -no_init -no_splash -exit scripts/scan_shift.tcl \
        > "$out/write.log" 2>&1 || fail "write_verilog failed, log in $out/write.log"
fi
[ -s "$netlist" ] || fail "missing netlist $netlist"

# chains traced in the netlist, cell models from the liberty
python3 scripts/scan_shift.py "$netlist" "$out" --design "$design" \
    --platform "$FLOW_HOME/platforms/asap7" --models models/*.sv
trace_status=$?
[ $trace_status -le 1 ] || fail "the netlist could not be traced"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --top-module scan_shift_tb --build-jobs 2 \
    -Mdir "$out/obj" -I"$out" -o scan_shift \
    "$out/cells.v" models/*.sv "$netlist" "$out/dut.sv" tests/scan_shift_tb.sv \
    > "$out/build.log" 2>&1 || fail "verilator build failed, log in $out/build.log"

# flops start from random values
timeout 600 "$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 > "$out/run.log" 2>&1
status=$?
grep -E "^(scan-shift|SCAN-SHIFT)" "$out/run.log"
[ $status -ne 124 ] || fail "simulation ran past 600 s"
grep -q "^SCAN-SHIFT FAIL" "$out/run.log" && exit 1
[ $status -eq 0 ] || fail "simulation exit status $status, log in $out/run.log"
grep -q "^SCAN-SHIFT PASS" "$out/run.log" || fail "no result line in $out/run.log"
if [ $trace_status -ne 0 ]; then
    echo "SCAN-SHIFT FAIL: scan flops outside the chains"
    exit 1
fi
exit 0
