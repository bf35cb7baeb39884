#!/usr/bin/env bash
# Sign-off of the routed block and the project's own checks

set -uo pipefail
cd "$(dirname "$0")/.."
results=build/flow/results/asap7/borax_tse/base
reports=build/flow/reports/asap7/borax_tse/base
threads=${THREADS:-8}
mkdir -p build/own

passed=0
failed=0
missed=()

# run one check, keep its log, count it
check() {
    local name=$1
    shift
    echo "signoff_all: $name"
    if "$@" > "build/own/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff_all: $name passed"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "signoff_all: $name FAILED"
    fi
    tail -n 12 "build/own/$name.log"
}

layout() {
    openroad -python -no_splash -exit scripts/check_layout.py "$@"
}

# hand-off views first, since sign-off compares the committed ones with this rebuild
check views make --no-print-directory views
check check-views make --no-print-directory check-views

# the sign-off command on every check
check signoff signoff run signoff/borax_tse.toml -j "$threads" ${SIGNOFF_ARGS:-}

# own checks of what sign-off does not measure
check slvt layout slvt --odb $results/6_final.odb
check utilization-start layout utilization --start --odb $results/2_floorplan.odb
check utilization layout utilization --odb $results/6_final.odb
check keepout layout keepout --odb $results/6_final.odb --gds $results/6_final.gds
check feedpoints layout feedpoints --odb $results/6_final.odb
check stack layout stack --gds $results/6_final.gds
check tracks layout tracks --odb $results/6_final.odb
check chains layout chains --odb $results/6_final.odb --chains $reports/scan_chains_cts.txt
check scan-shift python3 scripts/scan_shift_sim.py --odb $results/6_final.odb --chains $reports/scan_chains_cts.txt --work build/scan_sim
check xprop scripts/xprop_sim.sh

echo "signoff_all: missed: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
