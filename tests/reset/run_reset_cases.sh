#!/usr/bin/env bash
# Reset cases simulation
set -euo pipefail

cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [--rtl DIR] [--engines N[,N...]] [--work DIR] [--selftest]" >&2
  exit 2
}

rtl_dir=rtl
engine_list=8
work=
selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || usage; rtl_dir=${2%/}; shift 2 ;;
    --selftest) selftest=1; shift ;;
    --engines) [ $# -ge 2 ] || usage; engine_list=$2; shift 2 ;;
    --work) [ $# -ge 2 ] || usage; work=${2%/}; shift 2 ;;
    *) usage ;;
  esac
done
[[ $engine_list =~ ^[0-9]+(,[0-9]+)*$ ]] || usage
if [ -z "$work" ]; then
  work=build/reset_cases/$(echo "$rtl_dir" | tr -c 'A-Za-z0-9\n' '_' | sed 's/^_*//')
  [ $selftest = 1 ] && work=build/reset_cases/selftest
fi
threads=${THREADS:-4}
cases="ring_enable_on ring_enable_off both_resets status_snapshot load_cut"

fail() {
  echo "FAIL reset cases: $*"
  exit 1
}

# check the tools and the inputs
command -v verilator > /dev/null || fail "verilator is not on the PATH"
command -v python3 > /dev/null || fail "python3 is not on the PATH"
command -v timeout > /dev/null || fail "timeout is not on the PATH"
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"

# Undo the reset mends in a copy for the self-test, whose every failing case must fail
if [ $selftest = 1 ]; then
  patch_file=tests/cases/reset_unmended.patch
  [ -f "$patch_file" ] || fail "missing $patch_file"
  rm -rf "$work/unmended"
  mkdir -p "$work/unmended"
  cp -r "$rtl_dir" "$work/unmended/rtl"
  patch --quiet --no-backup-if-mismatch -d "$work/unmended" -p0 < "$patch_file" || fail "$patch_file does not apply"
  echo "reset cases: self-test on $rtl_dir without its reset mends"
  rtl_dir=$work/unmended/rtl
fi
rtl=$(python3 -c 'import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))' "$rtl_dir") || fail "cannot read design.json"
bench=tests/reset/reset_cases_tb.sv
for file in $rtl models/*.sv tb/models/icg_model.sv $bench; do
  [ -f "$file" ] || fail "missing $file"
done

start=$SECONDS
status=0
for engines in ${engine_list//,/ }; do
  folder=$work/engines_$engines
  mkdir -p "$folder"
  rm -rf "$folder/obj" "$folder"/*.log

  # build the testbench with the design at this engine count
  echo "reset cases: building $rtl_dir at $engines engines in $folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique -j "$threads" --Mdir "$folder/obj" \
      --top-module reset_cases_tb -GENGINES="$engines" -o bench \
      $rtl models/*.sv tb/models/icg_model.sv $bench > "$folder/build.log" 2>&1; then
    grep -m5 "%Error" "$folder/build.log" || tail -5 "$folder/build.log"
    echo "reset cases: engines $engines: FAIL, the testbench does not build (log $folder/build.log)"
    status=1
    continue
  fi

  # run each case, showing its failures, notes and counts as they come
  for name in $cases; do
    log=$folder/$name.log
    echo "reset cases: engines $engines: running $name"
    rc=0
    timeout 600 "$folder/obj/bench" +case="$name" > "$log" 2>&1 || rc=$?
    grep "FAIL\|changed at\|^NOTE\|phases failed\|at most" "$log" | grep -v "^RESET CASES" \
      | awk -v logfile="$log" '/FAIL|changed at/ && ++shown > 24 { hidden++; next } { print "  " $0 }
          END { if (hidden) print "  (" hidden " more failure lines in " logfile ")" }' || true
    if [ $rc -ne 0 ]; then
      echo "reset cases: engines $engines: $name: FAIL, the simulation stopped with status $rc (log $log)"
      status=1
    elif grep -q "^RESET CASES PASS $name\$" "$log" && ! grep -q "^RESET CASES FAIL" "$log"; then
      echo "reset cases: engines $engines: $name: PASS"
      if [ $selftest = 1 ] && [ "$name" != load_cut ]; then
        echo "reset cases: engines $engines: $name: FAIL, the unmended RTL passes it"
        status=1
      fi
    elif grep -q "^RESET CASES FAIL" "$log"; then
      if [ $selftest = 1 ] && [ "$name" != load_cut ]; then
        echo "reset cases: engines $engines: $name: fails on the unmended RTL, as it must"
      else
        echo "reset cases: engines $engines: $name: FAIL (log $log)"
        status=1
      fi
    else
      echo "reset cases: engines $engines: $name: FAIL, no verdict (log $log)"
      status=1
    fi
  done
done

if [ $status -eq 0 ] && [ $selftest = 1 ]; then
  echo "PASS reset cases: every case fails on the unmended RTL at engines $engine_list, in $((SECONDS - start)) s"
elif [ $status -eq 0 ]; then
  echo "PASS reset cases: $rtl_dir at engines $engine_list, in $((SECONDS - start)) s"
else
  echo "FAIL reset cases: $rtl_dir at engines $engine_list, in $((SECONDS - start)) s"
fi
exit $status
