#!/usr/bin/env bash
# Sign-off of the routed block and the project's own checks

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
reports=build/flow/reports/asap7/borax_tse/base
floorplan=build/flow/results/asap7/borax_tse/base/2_floorplan.odb

# Release 1.0, ECO 1 on its routed block with the patched RTL, or release 1.2
# The ECO adds no flop and keeps the floorplan, so for ECO 1 the scan chains and the starting
# utilization are read from release 1.0's reports and floorplan. Release 1.2 is built from the
# start of the flow and reads its own.
level=${SIGNOFF_LEVEL:-base}
case $level in
    base)
        results=build/flow/results/asap7/borax_tse/base
        config=signoff/borax_tse.toml
        signoff_folder=build/signoff/borax_tse
        views=(views check-views)
        views_out=build/handoff
        design=design.json
        own=build/own
        ;;
    eco1)
        results=build/flow/results/asap7/borax_tse/eco1
        config=signoff/borax_tse_eco1.toml
        signoff_folder=build/signoff/borax_tse_eco1
        views=(eco1-views eco1-check-views)
        views_out=build/handoff_eco1
        design=eco/design_eco1.json
        own=build/own_eco1
        ;;
    r12)
        results=build/flow/results/asap7/borax_tse/r12
        reports=build/flow/reports/asap7/borax_tse/r12
        floorplan=$results/2_floorplan.odb
        config=signoff/borax_tse_r12.toml
        signoff_folder=build/signoff/borax_tse_r12
        views=(r12-views r12-check-views)
        views_out=build/handoff_r12
        design=eco/design_r12.json
        own=build/own_r12
        ;;
    *)
        echo "signoff_all: unknown level $level"
        exit 2
        ;;
esac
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

# Sign-off's rtl check has no inverted pairing, so on release 1.2 it runs on a copy with the
# complement registers turned back (complement-rtl), and synthesis's proof covers the rewrite
# itself (signoff/pending)
complement_proof() {
    local logs=build/flow/logs/asap7/borax_tse/r12
    grep "^complement" $logs/1_2_yosys.log
    grep -q "^complement: proof passed" $logs/1_2_yosys.log \
        && grep -q "and 0 are unproven" $logs/1_2_complement_proof.log \
        && grep -q "Equivalence successfully proven" $logs/1_2_complement_proof.log
}

layout() {
    openroad -python -no_splash -exit scripts/check_layout.py "$@"
}

# The own checks of what sign-off does not measure run beside the hand-off views and then the
# sign-off command, which compares the committed views with the ones just built.
views_group() {
    check views make --no-print-directory "${views[0]}"
    check check-views make --no-print-directory "${views[1]}"
    check check-abstract make --no-print-directory check-abstract VIEWS_OUT="$PWD/$views_out" \
        ABSTRACT_CHECK_OUT="$PWD/build/check_abstract_$level"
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
    check scan-shift python3 scripts/scan_shift_sim.py --odb $results/6_final.odb --chains $reports/scan_chains_cts.txt --work "build/scan_sim_$level"
    check xprop scripts/xprop_sim.sh --design "$design" --work "build/xprop_$level"
    if [ "$level" = eco1 ]; then
        check load-hold tests/eco1/run_load_hold.sh
        check load-hold-gates python3 tests/eco1/load_hold_gates.py --odb $results/6_final.odb \
            --work build/eco1_hold_gates/netlist
        check load-hold-fault python3 tests/eco1/load_hold_gates.py --odb $results/6_final.odb --fault \
            --work build/eco1_hold_gates/fault
    fi

    # Release 1.2's spare cells, and the load path on its patched RTL
    if [ "$level" = r12 ]; then
        check spares openroad -python -no_init -no_splash -exit scripts/spare_cells.py --odb $results/6_final.odb
        check load-hold tests/eco1/run_load_hold.sh --rtl build/r12/rtl --work build/r12_hold
        check complement-proof complement_proof
        check complement-rtl scripts/complement_rtl.sh
        check complement-rtl-fault scripts/complement_rtl.sh --fault "gen_column[3].u_load_stage.out_data[0]"
    fi
}

names=(views check-views check-abstract signoff feed-currents slvt utilization-start utilization keepout feedpoints stack tracks chains scan-shift xprop)
if [ "$level" = eco1 ]; then
    names+=(load-hold load-hold-gates load-hold-fault)
fi
if [ "$level" = r12 ]; then
    names+=(spares load-hold complement-proof complement-rtl complement-rtl-fault cells)
fi
for name in "${names[@]}"; do
    rm -f "$own/$name.status"
done

own_group &
views_group
check signoff signoff run "$config" -j "$threads" ${SIGNOFF_ARGS:-}
check feed-currents python3 scripts/feed_currents.py --ir "$signoff_folder/ir" --config "$config"

# Release 1.2's cell goal takes sign-off's count less the spare cells, so it waits for sign-off
if [ "$level" = r12 ]; then
    check cells openroad -python -no_splash -exit scripts/cell_goal.py --report "$signoff_folder/report.json" \
        --odb $results/6_final.odb
fi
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
[ "$failed" -eq 0 ]
