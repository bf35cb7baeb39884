#!/usr/bin/env bash
# Sign-off of the routed block and the project's own checks

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
reports=build/flow/reports/asap7/borax_tse/base
floorplan=build/flow/results/asap7/borax_tse/base/2_floorplan.odb

results=build/flow/results/asap7/borax_tse/base
config=signoff/borax_tse.toml
signoff_folder=build/signoff/borax_tse
views_out=build/handoff
own=build/own
mkdir -p "$own"

# Run one check, keep its log and its verdict
check() {
    local name=$1
    shift
    rm -f "$own/$name.status"
    echo "signoff_all: $name started"
    if "$@" > "$own/$name.log" 2>&1; then
        echo passed > "$own/$name.status"
    else
        echo FAILED > "$own/$name.status"
    fi
    echo "signoff_all: $name $(cat "$own/$name.status")"
}

layout() {
    openroad -python -no_splash -exit scripts/check_layout.py "$@"
}

# The own checks of what sign-off does not measure run beside the hand-off views and then the
# sign-off command, which compares the committed views with the ones just built.
views_group() {
    check views make --no-print-directory views
    check check-views make --no-print-directory check-views
    check check-abstract make --no-print-directory check-abstract VIEWS_OUT="$PWD/$views_out" \
        ABSTRACT_CHECK_OUT="$PWD/build/check_abstract"
}

own_group() {
    check slvt layout slvt --odb $results/6_final.odb
    check utilization-start layout utilization --start --odb $floorplan
    check utilization layout utilization --odb $results/6_final.odb
    check keepout layout keepout --odb $results/6_final.odb --gds $results/6_final.gds
    check feedpoints layout feedpoints --odb $results/6_final.odb
    check stack layout stack --gds $results/6_final.gds
    check tracks layout tracks --odb $results/6_final.odb
    check chains layout chains --odb $results/6_final.odb --chains $reports/scan_chains_cts.txt
    check scan-shift python3 scripts/scan_shift_sim.py --odb $results/6_final.odb --chains $reports/scan_chains_cts.txt --work build/scan_sim
    check xprop scripts/xprop_sim.sh --work build/xprop_signoff
    check load-hold make --no-print-directory load-hold
    check reset-checks make --no-print-directory reset-checks
    check shift-hold tests/reset/shift_hold.sh
}

names=(views check-views check-abstract signoff feed-currents slvt utilization-start utilization keepout feedpoints stack tracks chains scan-shift xprop load-hold reset-checks shift-hold)
for name in "${names[@]}"; do
    rm -f "$own/$name.status"
done

own_group &
views_group
check signoff signoff run "$config" -j "$threads" ${SIGNOFF_ARGS:-}
check feed-currents python3 scripts/feed_currents.py --ir "$signoff_folder/ir" --config "$config"

wait

# A check without a verdict did not run to its end, and counts as failed
passed=0
failed=0
missed=()
for name in "${names[@]}"; do
    echo "signoff_all: ---- $name"
    tail -n 12 "$own/$name.log" 2>/dev/null || echo "signoff_all: no log for $name"
    if [ "$(cat "$own/$name.status" 2>/dev/null)" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        missed+=("$name")
    fi
done

echo "signoff_all: missed: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
verdict=$(grep -E "^SIGNOFF [A-Z]+" "$own/signoff.log" | tail -n 1)
echo "signoff_all: ${verdict:-no sign-off verdict}"
[ "$failed" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS borax_tse"* ]]
