#!/usr/bin/env bash
# Borax-TSE continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
missed=()

# run one step, keep its log, count it
step() {
    local name=$1
    shift
    echo "ci: $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "ci: $name FAILED, last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log"
    fi
}

step model-test make model-test
step cases make cases
step function make function THREADS=8
step engines make engines
step xprop make xprop
step load-hold make load-hold
step reset-checks make reset-checks FLOW_THREADS=8
step selftest make selftest
step place make place FLOW_THREADS=8
step shift-hold make shift-hold FLOW_THREADS=8
step place-checks make check-place
step early make early
step floorplan make check-floorplan
step chains make check-chains

echo "ci: missed steps: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
