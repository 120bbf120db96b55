#!/bin/sh
# Routes an ECO round again in sessions of its own while flow/top/eco.tcl or
# a session before left OUT/ECO_OUT_retry.odb; nothing to do otherwise.
# Sessions 2 to 5 (session 1 is the round's own).
retry="$OUT/${ECO_OUT}_retry.odb"
for attempt in 2 3 4 5; do
    [ -f "$retry" ] || exit 0
    ATTEMPT=$attempt openroad -exit -no_init flow/top/eco_retry.tcl
    status=$?
    [ $status -eq 0 ] && continue
    [ $status -eq 3 ] || exit $status
done
[ -f "$retry" ] && { echo "FLOW-FAIL $ECO_OUT still needs routing after 5 sessions"; exit 1; }
exit 0
