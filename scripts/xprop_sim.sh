#!/usr/bin/env bash
# Reset X-propagation simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/xprop
design=design.json
patch_file=
expect_fail=0
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --selftest) patch_file=$root/tests/cases/xprop_no_reset.patch; expect_fail=1; shift ;;
    *) echo "usage: $0 [--work DIR] [--design FILE] [--patch FILE] [--selftest]"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL xprop_sim: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
mkdir -p "$work"

# List the design's files
files=$(cd "$root" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read $design"
[ -n "$files" ] || fail "$design lists no files"

# Copy the RTL to a scratch folder and apply a deliberate bug when asked
sources=()
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "patch $patch_file not found"
  echo "xprop_sim: applying $(head -1 "$patch_file")"
  rm -rf "$work/patched"
  mkdir -p "$work/patched"
  (cd "$root" && cp --parents $files "$work/patched/")
  patch -s -p1 -d "$work/patched" < "$patch_file" || fail "patch does not apply"
  for file in $files; do
    sources+=("$work/patched/$file")
  done
else
  for file in $files; do
    sources+=("$root/$file")
  done
fi

# Add the macro and clock gate models
sources+=("$root"/models/*.sv)
[ -f "$root/tb/models/icg_model.sv" ] && sources+=("$root/tb/models/icg_model.sv")
sources+=("$root/tests/xprop/xprop_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

echo "xprop_sim: compiling ${#sources[@]} files with Icarus Verilog"
iverilog -g2012 -Wno-timescale -s xprop_tb -o "$work/xprop.vvp" "${sources[@]}" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "compilation failed (log $work/compile.log)"; }

echo "xprop_sim: simulating reset and release"
timeout 600 vvp -n "$work/xprop.vvp" > "$work/simulation.log" 2>&1 \
  || { tail -20 "$work/simulation.log"; fail "simulation stopped (log $work/simulation.log)"; }
grep "^xprop_tb:" "$work/simulation.log" || true

result=fail
grep -q "^xprop_tb: PASS" "$work/simulation.log" && result=pass
grep -q "^xprop_tb: FAIL" "$work/simulation.log" || [ $result = pass ] || fail "no verdict in $work/simulation.log"

if [ $expect_fail = 1 ]; then
  [ $result = fail ] || fail "the deliberate bug was not found"
  echo "PASS xprop_sim: the deliberate bug gave unknown outputs, as expected"
elif [ $result = pass ]; then
  echo "PASS xprop_sim"
else
  fail "unknown control outputs after reset"
fi
