#!/usr/bin/env bash
# Four-state reset simulation of the RTL top; --bad runs the kept cases, each of which must fail
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
fi
base=${FOUR_STATE_BUILD:-build/vscripts/four_state}

fail() {
    echo "FOUR STATE FAIL: $*"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# simulate RTL_DIR WORK: one simulation; verdict is 0 when it passed
simulate() {
    local rtl=$1 work=$2 start status model macro
    local sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    local models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    for macro in $(grep -hoE 'RM_IHPSG13_[A-Za-z0-9_]+' "$rtl"/*.sv | sort -u); do
        models+=("$sram/$macro.v")
    done
    for model in "${models[@]}"; do
        [ -s "$model" ] || fail "missing $model"
    done
    {
        echo "-DFUNCTIONAL"
        printf '%s\n' "${models[@]}"
        realpath tb/scan/sg13g2_slgcp_1.v
        realpath "$rtl"/*.sv
        realpath tb/four_state/four_state_tb.sv
    } > "$work/files.f"

    start=$SECONDS
    timeout 900 tools/four_state_sim.sh "$work/files.f" four_state_tb "$work" > "$work/sim.log" 2>&1
    status=$?
    grep -E '^(before reset|test mode|reset |[0-9]+ cycles|FOUR STATE)|out_valid .* out_last' "$work/sim.log" | head -20
    echo "simulation $((SECONDS - start)) s, exit status $status"

    verdict=0
    [ $status -eq 0 ] || verdict=1
    grep -q '^FOUR STATE PASS$' "$work/sim.log" || verdict=1
    grep -q 'FOUR STATE FAIL' "$work/sim.log" && verdict=1
}

# The RTL as it stands
if [ $bad -eq 0 ]; then
    rm -rf "$base"
    mkdir -p "$base"
    simulate rtl "$base"
    if [ $verdict -ne 0 ]; then
        tail -20 "$base/sim.log"
        echo "FOUR STATE FAIL"
        exit 1
    fi
    echo "FOUR STATE PASS"
    exit 0
fi

# Kept cases: a copy of the RTL with a reset taken out, and the line its failure must print
cases=(tests/cases/four_state/*.patch)
[ -e "${cases[0]}" ] || fail "no kept cases in tests/cases/four_state"
failures=0
for patch in "${cases[@]}"; do
    name=$(basename "$patch" .patch)
    work=${base}_bad/$name
    expected=tests/cases/four_state/$name.expected
    [ -s "$expected" ] || fail "$name has no expected failure in $expected"
    rm -rf "$work"
    mkdir -p "$work"
    cp -r rtl "$work/rtl"
    patch -d "$work/rtl" -p1 --fuzz=0 < "$patch" > "$work/patch.log" 2>&1 \
        || { cat "$work/patch.log"; fail "the patch of $name does not apply"; }

    echo "case $name"
    simulate "$work/rtl" "$work"
    if ! grep -q '^before reset' "$work/sim.log"; then
        tail -20 "$work/sim.log"
        echo "FOUR STATE FAIL: case $name did not run"
        failures=$((failures + 1))
    elif [ $verdict -eq 0 ]; then
        echo "FOUR STATE FAIL: case $name passed"
        failures=$((failures + 1))
    elif ! grep -qF "$(head -1 "$expected")" "$work/sim.log"; then
        echo "FOUR STATE FAIL: case $name did not fail with: $(head -1 "$expected")"
        failures=$((failures + 1))
    else
        echo "four-state check failed on $name, as it must: $(head -1 "$expected")"
    fi
done
[ $failures -eq 0 ] || exit 1
echo "four-state check failed on all ${#cases[@]} kept cases"
