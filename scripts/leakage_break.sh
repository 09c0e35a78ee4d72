#!/bin/bash
# Leakage stage against a copy that lets clock gates move

set -uo pipefail
cd "$(dirname "$0")/.."

# prepare DIR STAGE or judge DIR
action=$1
work=$2

if [ "$action" = prepare ]; then
    stage=$3
    rm -rf "$work"
    mkdir -p "$work/reports" "$work/logs"
    ln -s "$(realpath "$work/../4_route.odb")" "$work/4_route.odb"

    # Put back the exception that release 1.3 had for clock gates
    sed -e 's/^    if {\[llength \[clock_loads \$inst\]\]} {$/    if {[llength [clock_loads $inst]] \&\& ![string match ICG* $master]} {/' \
        "$stage" > "$work/leakage.tcl"
    if [ "$(diff "$stage" "$work/leakage.tcl" | grep -c '^>')" -ne 1 ]; then
        echo "leakage break: FAILED: the edit did not change exactly one line of $stage"
        exit 1
    fi
    echo "leakage break: copy in $work/leakage.tcl with the clock gate exception put back"
    exit 0
fi

# judge the copy's run
log=$work/logs/leakage.log
status=$(cat "$work/status" 2>/dev/null || echo missing)
grep -E '^flow: leakage:' "$log" 2>/dev/null | head -n 8
if [ "$status" = 0 ]; then
    echo "leakage break: FAILED: the copy passed, so the stage's clock rule does not stop it"
    exit 1
fi
if ! grep -q -E '^flow: FAILED: leakage: [0-9]+ moved cells drive a clock pin' "$log"; then
    echo "leakage break: FAILED: the copy stopped with status $status, but not on the clock rule (see $log)"
    exit 1
fi
grep -E '^flow: FAILED:' "$log"
echo "leakage break: passed: the copy stopped on the clock rule"
