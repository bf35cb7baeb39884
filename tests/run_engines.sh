#!/usr/bin/env bash
# Borax-TSE at six and ten engines
set -euo pipefail

cd "$(dirname "$0")/.."
threads=${THREADS:-4}
build=build/engines

# Read the RTL file list from the design description
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

status=0
for engines in 6 10; do
  folder=$build/engines_$engines
  rm -rf "$folder"
  mkdir -p "$folder"

  # Build the bench with the design at this engine count
  echo "engines $engines: building in $folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique -j "$threads" --Mdir "$folder/obj" \
      --top-module borax_tse_engines_tb -GENGINES="$engines" -o bench \
      $rtl models/*.sv tb/models/icg_model.sv tb/borax_tse_engines_tb.sv tb/borax_bench.sv \
      > "$folder/build.log" 2>&1; then
    grep -m3 "%Error" "$folder/build.log" || tail -5 "$folder/build.log"
    echo "engines $engines: FAIL, the bench does not build"
    status=1
    continue
  fi

  # Run the workload and the extreme leaves, and keep the verdict line
  echo "engines $engines: running"
  "$folder/obj/bench" +test=engines +period_ns=0.909 > "$folder/run.log" 2>&1 || true
  grep "^bench: \|^FIGURE \|BENCH" "$folder/run.log" | sed "s/^/  /"
  verdict=$(grep -v "^- \|^FIGURE \|^$" "$folder/run.log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$folder/run.log"; then
    echo "engines $engines: PASS"
  else
    echo "engines $engines: FAIL, see $folder/run.log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS: the design elaborates and scores at 6 and 10 engines"
else
  echo "FAIL: see the runs above"
fi
exit $status
