#!/usr/bin/env bash
# Four-state reset simulation of the RTL top; --bad runs the kept case with a reset removed
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
fi
work=${FOUR_STATE_BUILD:-build/vscripts/four_state}
[ $bad -eq 1 ] && work=${work}_bad

fail() {
    echo "FOUR STATE FAIL: $*"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
rm -rf "$work"
mkdir -p "$work"

# RTL, or a copy with the bad case's patch
rtl=rtl
if [ $bad -eq 1 ]; then
    rtl=$work/rtl
    cp -r rtl "$rtl"
    patch -d "$rtl" -p1 < tests/cases/four_state/out_valid_no_reset.patch > "$work/patch.log" 2>&1 \
        || { cat "$work/patch.log"; fail "the bad case's patch does not apply"; }
fi

# Sources
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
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

# Simulation
start=$SECONDS
timeout 900 tools/four_state_sim.sh "$work/files.f" four_state_tb "$work" > "$work/sim.log" 2>&1
status=$?
grep -E '^(before reset|reset |[0-9]+ cycles|FOUR STATE)|out_valid .* out_last' "$work/sim.log" | head -20
echo "simulation $((SECONDS - start)) s, exit status $status"

verdict=0
[ $status -eq 0 ] || verdict=1
grep -q '^FOUR STATE PASS$' "$work/sim.log" || verdict=1
grep -q 'FOUR STATE FAIL' "$work/sim.log" && verdict=1

if [ $bad -eq 1 ]; then
    if [ $verdict -eq 0 ]; then
        echo "FOUR STATE FAIL: the register without reset passed"
        exit 1
    fi
    if ! grep -q '^before reset' "$work/sim.log"; then
        tail -20 "$work/sim.log"
        echo "FOUR STATE FAIL: the bad case did not run"
        exit 1
    fi
    echo "four-state check failed on the register without reset, as it must"
    exit 0
fi
if [ $verdict -ne 0 ]; then
    tail -20 "$work/sim.log"
    echo "FOUR STATE FAIL"
    exit 1
fi
echo "FOUR STATE PASS"
