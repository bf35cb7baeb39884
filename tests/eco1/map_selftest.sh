#!/usr/bin/env bash
# ECO 1 mapper against its cases

set -uo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/eco1_map_selftest}
mkdir -p "$work"
cases=tests/cases/eco1
status=0

# Run the mapper on one pair and compare its verdict with the expected one
expect() {
    local verdict=$1 after=$2
    echo "map selftest: $after, expecting $verdict"
    if python3 flow/eco1/eco1_map.py --before $cases/before.v --after $cases/$after.v \
        --out "$work/$after.tcl" > "$work/$after.log" 2>&1; then
        result=pass
    else
        result=fail
    fi
    tail -n 1 "$work/$after.log"
    if [ $result != "$verdict" ]; then
        echo "map selftest: FAIL, $after gave $result"
        status=1
    fi
}

expect pass after_hold
grep -q '{held$_DFF_P_} {enable_q$_DFF_P_} high' "$work/after_hold.tcl" \
    || { echo "map selftest: FAIL, the plan of after_hold is not the expected one"; status=1; }
expect fail after_gate
expect fail before

[ $status -eq 0 ] && echo "PASS: eco1_map refuses a gate and an unchanged netlist, and maps a hold"
exit $status
