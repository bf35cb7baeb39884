#!/usr/bin/env bash
# Shift mode hold check

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: $0 [--netlist FILE] [--sdc FILE] [--work DIR] [--selftest]" >&2
  exit 2
}

results=build/flow/results/asap7/borax_tse/base
netlist=
sdc=flow/constraints/shift.sdc
work=
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
    --sdc) [ $# -ge 2 ] || usage; sdc=$2; shift 2 ;;
    --work) [ $# -ge 2 ] || usage; work=${2%/}; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) usage ;;
  esac
done
if [ -z "$work" ]; then
  work=build/reset_checks/shift_hold
  [ $selftest = 1 ] && work=build/reset_checks/shift_hold_selftest
fi

fail() {
  echo "shift_hold: FAIL, $*"
  echo "FAIL"
  exit 1
}

# Find the tools and the synthesized netlist
command -v sta > /dev/null || fail "sta is not on the PATH"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
[ -f "$flow_home/Makefile" ] || fail "no flow at $flow_home"
if [ -z "$netlist" ]; then
  for candidate in $results/1_synth.v $results/1_2_yosys.v; do
    if [ -f "$candidate" ]; then
      netlist=$candidate
      break
    fi
  done
  [ -n "$netlist" ] || fail "no synthesized netlist in $results (make synth writes it)"
fi
[ -f "$netlist" ] || fail "$netlist not found"
[ -f "$sdc" ] || fail "$sdc not found"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "cannot read design.json"

# Put the hold cut back into a copy of the constraints for the self-test
rm -rf "$work"
mkdir -p "$work"
if [ $selftest = 1 ]; then
  patch_file=tests/cases/shift_hold_cut.patch
  [ -f "$patch_file" ] || fail "$patch_file not found"
  echo "shift_hold: applying $patch_file to a copy of $sdc"
  mkdir -p "$work/flow/constraints"
  cp "$sdc" "$work/flow/constraints/shift.sdc"
  patch -s -p1 -d "$work" < "$patch_file" || fail "$patch_file does not apply"
  sdc=$work/flow/constraints/shift.sdc
fi

# Ask the flow for its corners and their libraries
make -j1 --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
  WORK_HOME="$root/build/flow" print-CORNERS print-SLOW_LIB_FILES print-FAST_LIB_FILES \
  > "$work/flow_settings.txt" 2> "$work/flow_settings.err" || fail "the flow did not print its settings"
setting() {
  sed -n "s/^$1: //p" "$work/flow_settings.txt"
}
corners=$(setting CORNERS)
[ "$corners" = "slow fast" ] || fail "the flow's corners are '$corners', not 'slow fast'"
export CORNERS=$corners SLOW_LIB_FILES=$(setting SLOW_LIB_FILES) FAST_LIB_FILES=$(setting FAST_LIB_FILES)
for library in $SLOW_LIB_FILES $FAST_LIB_FILES; do
  [ -f "$library" ] || fail "$library not found (make platform builds it)"
done

# Time the crossings
echo "shift_hold: $netlist with $sdc"
start=$SECONDS
SHIFT_NETLIST=$netlist SHIFT_SDC=$sdc SHIFT_TOP=$top \
  timeout 1200 sta -no_init -no_splash -exit tests/reset/shift_hold.tcl > "$work/sta.log" 2>&1
status=$?
grep "^shift_hold: " "$work/sta.log"
echo "shift_hold: sta ran for $((SECONDS - start)) s, log $work/sta.log"
if grep -q "^Error" "$work/sta.log"; then
  grep -m 5 "^Error" "$work/sta.log"
  fail "sta reported an error"
fi
verdict=$(grep -E "^shift_hold: (PASS|FAIL)$" "$work/sta.log" | tail -n 1)
[ -n "$verdict" ] || fail "sta stopped without a verdict (status $status)"

# The cut constraints must leave each of the three registers without a hold path
if [ $selftest = 1 ]; then
  [ "$verdict" = "shift_hold: FAIL" ] && [ $status -ne 0 ] || fail "the cut constraints passed"
  misses=$(grep -c "^shift_hold: MISS .* has no timed hold path into clk" "$work/sta.log")
  [ "$misses" -eq 6 ] || fail "the cut constraints gave $misses misses, not one for each register and corner"
  echo "shift_hold: the cut constraints fail on all three registers, as they must"
  echo "PASS"
  exit 0
fi
if [ "$verdict" = "shift_hold: PASS" ] && [ $status -eq 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
