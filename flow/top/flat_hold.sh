#!/bin/sh
# The flat hold lists of flow/top/flat_hold.tcl at SS and FF side by side,
# one sta session a corner, as OUT/LIST_SS.list and OUT/LIST_FF.list with
# their logs beside them; fails when either session fails.
status=0
pids=""
for corner in SS FF; do
    CORNER=$corner HOLD_LIST="$OUT/${LIST}_$corner.list" \
        sta -no_init -exit flow/top/flat_hold.tcl > "$OUT/logs/${LIST}_$corner.log" 2>&1 &
    pids="$pids $!"
done
for pid in $pids; do
    wait $pid || status=1
done
for corner in SS FF; do
    grep -E '^(corner|PASS|FAIL)' "$OUT/logs/${LIST}_$corner.log"
done
exit $status
