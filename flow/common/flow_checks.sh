#!/bin/sh
# Flow check verdict
set -u

# Fail on a constraint that matches nothing, an unconstrained endpoint or a
# failed check in any log of flow_checks.tcl
status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "$log: missing or empty"
        status=1
        continue
    fi
    if grep -E "not found|matches nothing" "$log"; then
        echo "$log: a constraint matches nothing"
        status=1
    fi
    if grep -A20 -E "unconstrained endpoint" "$log"; then
        echo "$log: unconstrained endpoints"
        status=1
    fi
    if grep "flow check: FAIL" "$log"; then
        status=1
    fi
    if ! grep -q "flow check: 0 failures" "$log"; then
        echo "$log: the checks did not finish"
        status=1
    fi
    [ $status -eq 0 ] && echo "$log: passed"
done
exit $status
