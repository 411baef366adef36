#!/usr/bin/env bash
# The project's test command: function checks of both levels, the lane through global placement with its
# checks, equivalence of that netlist, early sign-off of both levels, the RTL freeze check, the floorplan,
# flat and freeze checks on their bad inputs, and the ECO's bench on its patched RTL and on the frozen RTL.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s)"
    fi
    grep -E '^(PASS|FAIL|OPEN|SIGNOFF|Verdict|check_floorplan|check_freeze|flat_timing|clock_insertion|=== )|\] Verdict' "$out/$name.log" | tail -25
}

function_checks=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

step top_function signoff run signoff/pce_top.toml --only "$function_checks" --out "$out/signoff_top"
step lane_function signoff run signoff/pce_lane.toml --only "$function_checks" --out "$out/signoff_lane"
step lane_flow make ci-flow BUILD="$out/build"
step lane_equiv tools/equiv.sh pce_lane "$out/build/pce_lane/6_stitch.def" "$out/equiv" \
    rtl/pce_lane.sv rtl/lane_*.sv rtl/pce_sram_sp.sv rtl/pce_sram_tp.sv rtl/pce_clock_gate.sv
step lane_early signoff run signoff/pce_lane.toml --early "$out/build/pce_lane/6_stitch.def" --out "$out/early_lane"
step top_synth make "$out/build/pce_top/1_synth.v" BUILD="$out/build"
step top_early signoff run signoff/pce_top.toml --early "$out/build/pce_top/1_synth.v" --out "$out/early_top"
step floorplan_bad make check-floorplan-bad BUILD="$out/build"
step flat_bad make flat-checks-bad BUILD="$out/build"
step rtl_freeze make rtl-freeze
step rtl_freeze_bad make rtl-freeze-bad BUILD="$out/build"
step eco_bench make eco-bench BUILD="$out/build"
step eco_bench_bad make eco-bench-bad BUILD="$out/build"

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
