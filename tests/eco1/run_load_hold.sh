#!/usr/bin/env bash
# ECO 1 load hold test
set -euo pipefail

cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [--rtl DIR] [--work DIR] [--expect-fail | --selftest]" >&2
  exit 2
}

rtl_dir=build/eco1/rtl
work=build/eco1_hold
mode=pass
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || usage; rtl_dir=${2%/}; shift 2 ;;
    --work) [ $# -ge 2 ] || usage; work=${2%/}; shift 2 ;;
    --expect-fail) mode=expect_fail; shift ;;
    --selftest) mode=selftest; shift ;;
    *) usage ;;
  esac
done
threads=${THREADS:-4}
period_ns=0.909
summary=$work/load_toggles.txt

fail() {
  echo "FAIL: $*"
  exit 1
}

# check the tools and the inputs
command -v verilator > /dev/null || fail "verilator is not on the PATH"
command -v python3 > /dev/null || fail "python3 is not on the PATH"
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir (run make eco1-rtl for build/eco1/rtl)"

# read the RTL names, bench files and bench runs from the design description
rtl=$(python3 -c 'import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))' "$rtl_dir")
bench=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    if entry.split()[0] in ("+test=workload", "+test=loads"):
        print(entry)')
[ ${#runs[@]} -eq 2 ] || fail "design.json does not list +test=workload and +test=loads"

monitor=tests/eco1/load_monitor.sv
for file in $rtl $bench models/*.sv tb/models/icg_model.sv $monitor; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work"
rm -rf "$work/obj" "$work"/run.*.log "$summary"

# build the locked bench with the monitor bound into borax_tse
echo "load hold: building $rtl_dir in $work"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -j "$threads" --Mdir "$work/obj" \
    --top-module borax_tse_tb -o bench \
    $rtl models/*.sv tb/models/icg_model.sv $bench $monitor \
    > "$work/build.log" 2>&1; then
  grep -m5 "%Error" "$work/build.log" || tail -5 "$work/build.log"
  fail "the bench does not build, see $work/build.log"
fi

extra=()
if [ "$mode" = selftest ]; then
  extra=(+load_monitor_corrupt=1)
fi

status=0
index=0
while [ $index -lt ${#runs[@]} ]; do
  run=${runs[$index]}
  index=$((index + 1))
  name=$(echo "$run" | sed 's/+load_monitor_\(from\|to\)_ns=[0-9.]*//g; s/ *$//' | tr -d '+' | tr ' ' ',')
  case "$run" in
    *load_monitor_from_ns*) name=$name,window ;;
  esac
  log=$work/run.$name.log

  # run the bench from the project root, where it finds tests/cases
  echo "load hold: running $run"
  # shellcheck disable=SC2086
  "$work/obj/bench" $run +period_ns=$period_ns "${extra[@]}" > "$log" 2>&1 || true

  # read the verdicts
  verdict=$(grep -v "^- \|^FIGURE \|^LOAD_\|^load_monitor: \|^$" "$log" | tail -1 || true)
  bench_pass=0
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    bench_pass=1
  fi
  hold_pass=0
  grep -q "^LOAD_HOLD PASS$" "$log" && hold_pass=1
  hold_fails=$(awk '$1 == "LOAD_HOLD" && $2 == "FAIL" && $3 == "hold" {print $4}' "$log")
  land_fails=$(awk '$1 == "LOAD_HOLD" && $2 == "FAIL" && $5 == "land" {print $6}' "$log")
  hold_fails=${hold_fails:-0}
  land_fails=${land_fails:-0}
  toggles=$(grep "^LOAD_TOGGLES " "$log" || true)

  # show the run's progress with the first few violations
  awk '/^LOAD_HOLD FAIL [a-z]+: / { if (++shown <= 4) print "  " $0; next }
       /^(bench: |BENCH |load_monitor: |LOAD_TOGGLES |LOAD_HOLD )/ { print "  " $0 }' "$log"

  # keep the toggle lines
  if [ "$(echo "$toggles" | grep -c "^LOAD_TOGGLES ")" -ne 4 ]; then
    echo "load hold: $run FAIL, no LOAD_TOGGLES summary in $log"
    status=1
    continue
  fi
  echo "$toggles" | sed "s|^|$rtl_dir $name |" >> "$summary"

  # Repeat the workload with toggles counted only over its document stream, the
  # window that the bench prints for the power figures.
  if [ "$name" = test=workload ] && [ "$mode" != selftest ]; then
    start_ns=$(awk '$1 == "FIGURE" && $2 == "workload_start_ns" {print $3}' "$log")
    end_ns=$(awk '$1 == "FIGURE" && $2 == "workload_end_ns" {print $3}' "$log")
    if [ -n "$start_ns" ] && [ -n "$end_ns" ]; then
      runs+=("$run +load_monitor_from_ns=$start_ns +load_monitor_to_ns=$end_ns")
    else
      echo "load hold: $run FAIL, no workload window in $log"
      status=1
    fi
  fi

  # judge the run for the mode
  case "$mode" in
    pass)
      if [ $bench_pass -eq 1 ] && [ $hold_pass -eq 1 ]; then
        echo "load hold: $run PASS"
      else
        echo "load hold: $run FAIL (bench pass $bench_pass, hold pass $hold_pass), see $log"
        status=1
      fi
      ;;
    expect_fail)
      if [ $bench_pass -eq 1 ] && [ $hold_pass -eq 0 ] && [ "$hold_fails" -gt 0 ] && [ "$land_fails" -eq 0 ]; then
        echo "load hold: $run failed the hold check as expected"
      else
        echo "load hold: $run FAIL, expected BENCH PASS with hold failures only" \
             "(bench pass $bench_pass, hold failures $hold_fails, land failures $land_fails), see $log"
        status=1
      fi
      ;;
    selftest)
      if [ $bench_pass -eq 1 ] && [ $hold_pass -eq 0 ] && [ "$land_fails" -gt 0 ]; then
        echo "load hold: $run caught the corrupted load words"
      else
        echo "load hold: $run FAIL, the corrupted load words were not caught" \
             "(bench pass $bench_pass, land failures $land_fails), see $log"
        status=1
      fi
      ;;
  esac
done

echo "load hold: toggle summary in $summary"
if [ $status -eq 0 ]; then
  echo "PASS: load hold test, $mode mode, on $rtl_dir"
else
  echo "FAIL: load hold test, $mode mode, on $rtl_dir"
fi
exit $status
