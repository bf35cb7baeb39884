#!/usr/bin/env bash
# Sign-off of every released level

set -uo pipefail
cd "$(dirname "$0")/.."
levels=(${SIGNOFF_LEVELS:-base eco1 r12})
logs=build/signoff_levels
mkdir -p "$logs"

# Name each level as sign-off does
level_name() {
    case $1 in
        base) echo borax_tse ;;
        *) echo "borax_tse_$1" ;;
    esac
}

# Run the levels side by side, or one after another when sign-off renews runs/signoff.csv,
# since every level then rewrites that one file.
pids=()
for level in "${levels[@]}"; do
    rm -f "$logs/$level.log" "$logs/$level.status"
    echo "signoff_levels: $(level_name "$level") started"
    (SIGNOFF_LEVEL=$level scripts/signoff_all.sh > "$logs/$level.log" 2>&1; echo $? > "$logs/$level.status") &
    pids+=($!)
    if [[ " ${SIGNOFF_ARGS:-} " == *" --record "* ]]; then
        wait "${pids[-1]}"
    fi
done
wait

# One verdict line for each level, from its sign-off and its own checks
failed=0
for level in "${levels[@]}"; do
    name=$(level_name "$level")
    own=build/own
    [ "$level" = base ] || own=build/own_$level
    verdict=$(grep -E "^SIGNOFF [A-Z]+" "$own/signoff.log" 2>/dev/null | tail -n 1)
    checks=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$logs/$level.log" | tail -n 1)
    missed=$(grep -E "^signoff_all: missed:" "$logs/$level.log" | tail -n 1 | sed 's/^signoff_all: //')
    status=$(cat "$logs/$level.status" 2>/dev/null || echo none)
    if [ "$status" = 0 ] && [[ "$verdict" == "SIGNOFF PASS $name"* ]]; then
        result=PASS
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    echo "signoff_levels: $name $result (${verdict:-no sign-off verdict}; own and view checks ${checks:-without a count}, ${missed:-missed: unknown}; log $logs/$level.log)"
done

[ "$failed" -eq 0 ]
