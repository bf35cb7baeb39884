#!/usr/bin/env bash
# Async clear fan-out check

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: $0 [--rtl DIR] [--work DIR] [--selftest]" >&2
  exit 2
}

rtl_dir=rtl
work=
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) [ $# -ge 2 ] || usage; rtl_dir=${2%/}; shift 2 ;;
    --work) [ $# -ge 2 ] || usage; work=${2%/}; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) usage ;;
  esac
done
if [ -z "$work" ]; then
  work=build/reset_checks/async_fanout
  [ $selftest = 1 ] && work=build/reset_checks/async_fanout_selftest
fi

fail() {
  echo "async_fanout: FAIL, $*"
  echo "FAIL"
  exit 1
}

# Check the tools and the libraries
command -v yosys > /dev/null || fail "yosys is not on the PATH"
command -v python3 > /dev/null || fail "python3 is not on the PATH"
platform=build/platform/asap7_m7/lib/NLDM
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))')
[ ${#macros[@]} -gt 0 ] || fail "design.json lists no macros"
libraries=()
for macro in "${macros[@]}"; do
  libraries+=("$root/$platform/$macro.lib")
done
libraries+=("$root/$platform/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib")
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "$library not found (make platform builds it)"
done

# Take a copy of the RTL with the mends undone for the self-test
rm -rf "$work"
mkdir -p "$work"
if [ $selftest = 1 ]; then
  patch_file=tests/cases/reset_unmended.patch
  [ -f "$patch_file" ] || fail "$patch_file not found"
  echo "async_fanout: applying $patch_file to a copy of $rtl_dir"
  mkdir -p "$work/rtl"
  cp "$rtl_dir"/*.sv "$work/rtl/" || fail "cannot copy $rtl_dir"
  patch -s -p0 -d "$work" < "$patch_file" || fail "$patch_file does not apply"
  rtl_dir=$work/rtl
fi
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"

# List the design's files from the design description
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "cannot read design.json"
files=$(python3 -c 'import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))' "$(cd "$rtl_dir" && pwd)")
for file in $files; do
  [ -f "$file" ] || fail "$file not found"
done

# Build the netlist
echo "async_fanout: reading $rtl_dir into Yosys"
start=$SECONDS
FANOUT_WORK=$root/$work FANOUT_TOP=$top FANOUT_FILES="$files" FANOUT_LIBS="${libraries[*]}" \
  timeout 900 yosys -q -l "$work/yosys.log" -c tests/reset/async_fanout.tcl > "$work/yosys.out" 2>&1 \
  || { tail -n 20 "$work/yosys.out"; fail "yosys stopped (log $work/yosys.log)"; }
[ -f "$work/flat.json" ] && [ -f "$work/hierarchy.json" ] || fail "yosys wrote no netlist"
echo "async_fanout: netlist in $((SECONDS - start)) s"

# Walk the fan-out
macro_options=()
for macro in "${macros[@]}"; do
  macro_options+=(--macro "$macro")
done
timeout 900 python3 tests/reset/async_fanout.py --flat "$work/flat.json" --hierarchy "$work/hierarchy.json" \
  --top "$top" "${macro_options[@]}" | tee "$work/report.txt"
status=${PIPESTATUS[0]}
tail -n 1 "$work/report.txt" | grep -qE "^async_fanout: (PASS|FAIL)$" || fail "the walk gave no verdict (status $status)"

# The unmended RTL must fail on the ingress load register and the egress score register
if [ $selftest = 1 ]; then
  [ "$status" -ne 0 ] || fail "the unmended RTL passed"
  for pair in "u_ingress.s_axis_tready -> u_ingress.load_data:" "u_egress.score_valid -> u_egress.score_data:"; do
    grep -qF "  $pair" "$work/report.txt" || fail "the unmended RTL did not report $pair"
    echo "async_fanout: the unmended RTL reports ${pair%:}"
  done
  echo "async_fanout: the unmended RTL fails, as it must"
  echo "PASS"
  exit 0
fi
if [ "$status" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
