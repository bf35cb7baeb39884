#!/usr/bin/env bash
# Complement register self-test

set -uo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/r12_complement_selftest}
python=${PYTHON_EXE:-python3}

# Patch the ingress as release 1.2 does
echo "complement_selftest: patching the ingress into $work"
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/borax_pkg.sv rtl/ingress.sv "$work/rtl/" || exit 1
patch --quiet --no-backup-if-mismatch -d "$work" -p0 < eco/tready_copy.patch || exit 1
work=$(cd "$work" && pwd)

# Run one case, keeping its log
run_case() {
    echo "complement_selftest: case $1"
    COMPLEMENT_WORK=$work COMPLEMENT_CASE=$1 PYTHON_EXE=$python \
        yosys -q -l "$work/$1.log" -c tests/r12/complement_selftest.tcl > "$work/$1.out" 2>&1
}

# The correct rewrite must prove
if ! run_case clean; then
    echo "complement_selftest: FAIL, the correct rewrite did not prove"
    tail -n 20 "$work/clean.out"
    exit 1
fi
grep "complement" "$work/clean.out"
grep -q "complement: proof passed" "$work/clean.out" || { echo "complement_selftest: FAIL, no proof line"; exit 1; }

# The fault must fail the proof on its register alone
if run_case wrong_reset; then
    echo "complement_selftest: FAIL, the proof passed with the reset value of drain_count[0] left uninverted"
    exit 1
fi
grep "complement_selftest:\|ERROR" "$work/wrong_reset.out"
unproven=$(grep "Unproven \$equiv" "$work/proof_wrong_reset.log")
echo "$unproven"
if [ "$(echo "$unproven" | grep -c .)" -ne 1 ] || ! echo "$unproven" | grep -q 'drain_count_gold \[0\]'; then
    echo "complement_selftest: FAIL, the proof did not fail on drain_count[0] alone"
    exit 1
fi
echo "complement_selftest: PASS"
