#!/usr/bin/env bash
# Release 1.2's routed netlist against the RTL, complement registers turned back

set -uo pipefail
cd "$(dirname "$0")/.."
results=build/flow/results/asap7/borax_tse/r12
registers=build/flow/reports/asap7/borax_tse/r12/synth_complement_registers.txt
fault=""
if [ "${1:-}" = --fault ]; then
    fault=$2
fi
stem=r12_rtl${fault:+_fault}
database=build/r12/decomplemented${fault:+_fault}.odb
mkdir -p build/r12 build/$stem

# Turn every complement register back, or all but the fault's
echo "complement_rtl: turning the complement registers back${fault:+, all but $fault}"
openroad -python -no_init -no_splash -exit scripts/decomplement.py --odb $results/6_final.odb \
    --registers $registers --out $database ${fault:+--skip "$fault"} || exit 1

# Run sign-off's rtl check on the copy
# The pending rows of the rtl check would turn a failure into OPEN, so the verdict is read from
# the check's own line.
echo "complement_rtl: signoff run --only rtl on $database"
signoff run signoff/borax_tse_r12.toml --only rtl -D final=$database --out build/signoff/$stem -j 1 \
    > build/$stem/signoff.log 2>&1
grep -E "^[A-Z/]+ +rtl|items|note: [0-9]" build/$stem/signoff.log
if [ -z "$fault" ]; then
    if grep -qE "^PASS +rtl" build/$stem/signoff.log; then
        echo "complement_rtl: PASS, the routed netlist with its complement registers turned back equals the RTL"
        exit 0
    fi
    echo "complement_rtl: FAIL, the rtl check did not pass on the copy"
    exit 1
fi

# The fault must fail the check on its own register
if grep -qE "^PASS +rtl" build/$stem/signoff.log; then
    echo "complement_rtl: FAIL, the rtl check passed with $fault left complemented"
    exit 1
fi
if ! grep -qF "$fault" build/signoff/$stem/rtl/points.txt 2>/dev/null; then
    echo "complement_rtl: FAIL, the rtl check failed without naming $fault"
    exit 1
fi
echo "complement_rtl: PASS, the rtl check fails on $fault left complemented"
