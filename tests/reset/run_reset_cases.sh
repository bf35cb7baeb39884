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
cases="ring_enable_on ring_enable_off both_resets status_snapshot load_cut refused_row refused_drop"

fail() {
  echo "FAIL reset cases: $*"
  exit 1
}

# check the tools and the inputs
command -v verilator > /dev/null || fail "verilator is not on the PATH"
command -v python3 > /dev/null || fail "python3 is not on the PATH"
command -v timeout > /dev/null || fail "timeout is not on the PATH"
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"

rtl_files() {
  python3 -c 'import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))' "$1"
}

rtl=$(rtl_files "$rtl_dir") || fail "cannot read design.json"
for file in $rtl models/*.sv tb/models/icg_model.sv tests/reset/reset_cases_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# Build the testbench on one RTL folder and run a list of cases at every engine count.
# The cases named in must_fail must fail there, and the others must pass.
run_cases() {
  local label=$1 rtl_copy=$2 base=$3 case_list=$4 must_fail=$5
  local rtl engines folder name log rc
  rtl=$(rtl_files "$rtl_copy") || fail "cannot read design.json"
  for engines in ${engine_list//,/ }; do
    folder=$base/engines_$engines
    mkdir -p "$folder"
    rm -rf "$folder/obj" "$folder"/*.log

    # build the testbench with the design at this engine count
    echo "reset cases: $label: building $rtl_copy at $engines engines in $folder"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --x-initial unique --x-assign unique -j "$threads" --Mdir "$folder/obj" \
        --top-module reset_cases_tb -GENGINES="$engines" -o bench \
        $rtl models/*.sv tb/models/icg_model.sv tests/reset/reset_cases_tb.sv > "$folder/build.log" 2>&1; then
      grep -m5 "%Error" "$folder/build.log" || tail -5 "$folder/build.log"
      echo "reset cases: $label: engines $engines: FAIL, the testbench does not build (log $folder/build.log)"
      status=1
      continue
    fi

    # run each case, showing its failures, notes and counts as they come
    for name in $case_list; do
      log=$folder/$name.log
      echo "reset cases: $label: engines $engines: running $name"
      rc=0
      timeout 600 "$folder/obj/bench" +case="$name" > "$log" 2>&1 || rc=$?
      grep "FAIL\|changed at\|^NOTE\|phases failed\|at most" "$log" | grep -v "^RESET CASES" \
        | awk -v logfile="$log" '/FAIL|changed at/ && ++shown > 24 { hidden++; next } { print "  " $0 }
            END { if (hidden) print "  (" hidden " more failure lines in " logfile ")" }' || true
      if [ $rc -ne 0 ]; then
        echo "reset cases: $label: engines $engines: $name: FAIL, the simulation stopped with status $rc (log $log)"
        status=1
      elif grep -q "^RESET CASES PASS $name\$" "$log" && ! grep -q "^RESET CASES FAIL" "$log"; then
        if [[ " $must_fail " == *" $name "* ]]; then
          echo "reset cases: $label: engines $engines: $name: FAIL, it passes on RTL that it must fail"
          status=1
        else
          echo "reset cases: $label: engines $engines: $name: PASS"
        fi
      elif grep -q "^RESET CASES FAIL" "$log"; then
        if [[ " $must_fail " == *" $name "* ]]; then
          echo "reset cases: $label: engines $engines: $name: fails, as it must"
        else
          echo "reset cases: $label: engines $engines: $name: FAIL (log $log)"
          status=1
        fi
      else
        echo "reset cases: $label: engines $engines: $name: FAIL, no verdict (log $log)"
        status=1
      fi
    done
  done
}

start=$SECONDS
status=0
if [ $selftest = 0 ]; then
  run_cases "$rtl_dir" "$rtl_dir" "$work" "$cases" ""
else
  # Pass 1 undoes the earlier reset mends. The refused-beat cases are left out
  # of it, because that RTL takes beats on s_axis_tready itself.
  patch_file=tests/cases/reset_unmended.patch
  [ -f "$patch_file" ] || fail "missing $patch_file"
  rm -rf "$work/unmended"
  mkdir -p "$work/unmended"
  cp -r "$rtl_dir" "$work/unmended/rtl"
  patch --quiet --no-backup-if-mismatch --fuzz=0 -d "$work/unmended" -p0 < "$patch_file" || fail "$patch_file does not apply to $rtl_dir"
  first_cases="ring_enable_on ring_enable_off both_resets status_snapshot load_cut"
  echo "reset cases: self-test pass 1 on $rtl_dir without its reset mends: load_cut must pass, and ring_enable_on, ring_enable_off, both_resets and status_snapshot must fail"
  run_cases "pass 1" "$work/unmended/rtl" "$work/unmended" "$first_cases" "${first_cases% load_cut}"

  # Pass 2 is the release before the refused-beat mend.
  patch_file=eco/refused_beat.patch
  [ -f "$patch_file" ] || fail "missing $patch_file"
  rm -rf "$work/release"
  mkdir -p "$work/release"
  cp -r "$rtl_dir" "$work/release/rtl"
  patch --quiet --no-backup-if-mismatch --fuzz=0 -R -d "$work/release" -p1 < "$patch_file" || fail "$patch_file does not reverse on $rtl_dir"
  echo "reset cases: self-test pass 2 on $rtl_dir with $patch_file reversed: refused_row and refused_drop must fail (no other case is run)"
  run_cases "pass 2" "$work/release/rtl" "$work/release" "refused_row refused_drop" "refused_row refused_drop"
fi

if [ $status -eq 0 ] && [ $selftest = 1 ]; then
  echo "PASS reset cases self-test: each case fails where it must at engines $engine_list, in $((SECONDS - start)) s"
elif [ $status -eq 0 ]; then
  echo "PASS reset cases: $rtl_dir at engines $engine_list, in $((SECONDS - start)) s"
elif [ $selftest = 1 ]; then
  echo "FAIL reset cases self-test: at engines $engine_list, in $((SECONDS - start)) s"
else
  echo "FAIL reset cases: $rtl_dir at engines $engine_list, in $((SECONDS - start)) s"
fi
exit $status
