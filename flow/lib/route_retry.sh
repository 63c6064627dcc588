#!/bin/sh
# Runs a stage that edits a routed block (repair after route, ECO). If its
# detailed route stopped on DRT-1231 (a pin without an access point), the
# stage runs once more in a new session with the cells that the router
# named in DRT_CLEAR_CELLS, whose nets then lose their wires before the
# route (flow/lib/incremental.tcl). A retry inside the stopped session kept
# the router's state and its violations, so it is not used. Any other
# failure, or a second one, stops the stage.
# usage: route_retry.sh command [argument ...]
tmp=$(mktemp)
"$@" > "$tmp" 2>&1
rc=$?
cat "$tmp"
if [ "$rc" -eq 0 ]; then
    rm -f "$tmp"
    exit 0
fi
cells=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\)\/[A-Za-z0-9_]* does not have access point.*$/\1/p' "$tmp" | sort -u | tr '\n' ' ')
rm -f "$tmp"
if [ -z "$cells" ]; then
    exit "$rc"
fi
echo "route_retry: DRT-1231 at $cells; the stage runs again in a new session with the wires of their nets cleared"
DRT_CLEAR_CELLS="$cells" "$@"
