#!/usr/bin/env bash
# The project's test command: function checks of both levels, the bench with its white-box runs and listed misses,
# the memory control check, the lane through global placement with its checks, equivalence of that netlist, early
# sign-off of both levels, the RTL freeze check, and the project's checks on their bad inputs, among them the bench
# and the memory control check on the RTL of release 1.4.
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
    grep -E '^(pass|miss|[0-9]+ (runs|white-box)|PASS|FAIL|OPEN|SIGNOFF|Verdict|check_floorplan|check_freeze|flat_timing|clock_insertion|=== )|\] Verdict' "$out/$name.log" | tail -25
}

function_checks=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

step top_function signoff run signoff/pce_top.toml --only "$function_checks" --out "$out/signoff_top"
step lane_function signoff run signoff/pce_lane.toml --only "$function_checks" --out "$out/signoff_lane"
step bench make bench BUILD="$out/build"
step memory_controls make memory-controls BUILD="$out/build"
step lane_flow make ci-flow BUILD="$out/build"
step lane_equiv tools/equiv.sh pce_lane "$out/build/pce_lane/6_stitch.def" "$out/equiv" \
    rtl/pce_lane.sv rtl/lane_*.sv rtl/pce_sram_sp.sv rtl/pce_sram_tp.sv rtl/pce_clock_gate.sv
step lane_early signoff run signoff/pce_lane.toml --early "$out/build/pce_lane/6_stitch.def" --out "$out/early_lane"
step top_synth make "$out/build/pce_top/1_synth.v" BUILD="$out/build"
step top_early signoff run signoff/pce_top.toml --early "$out/build/pce_top/1_synth.v" --out "$out/early_top"

# The project's checks on their bad inputs, and the freeze
step floorplan_bad make check-floorplan-bad BUILD="$out/build"
step flat_bad make flat-checks-bad BUILD="$out/build"
step sdc_bad make sdc-check-bad BUILD="$out/build"
step rtl_freeze make rtl-freeze
step rtl_freeze_bad make rtl-freeze-bad BUILD="$out/build"
step release14_bad make release14-bad BUILD="$out/build"

echo
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
