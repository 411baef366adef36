#!/usr/bin/env bash
# Bench runs on the routed netlists in Verilator; --bad runs the kept case on the top before the lane result change
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
if [ $bad -eq 1 ]; then
    top_netlist=build/pce_top/12_final.v
    lane_netlist=build/pce_lane_eco/12_final.v
    runs=("lane_result")
else
    top_netlist=${1:-build/pce_top_eco2/12_final.v}
    lane_netlist=${2:-build/pce_lane_eco/12_final.v}
    shift $(($# < 2 ? $# : 2))
    runs=("$@")
    [ ${#runs[@]} -gt 0 ] || runs=("lane_result" "workload" "reset")
fi
work=${NETLIST_BENCH_BUILD:-build/vscripts/netlist_bench}
[ $bad -eq 1 ] && work=${work}_bad
period=${PERIOD_NS:-8.695}
build_limit=2700
run_limit=1800
expected="trailer lane_result flag 0, expected 1"

fail() {
    echo "NETLIST BENCH FAIL: $*"
    exit 1
}

for tool in verilator yosys timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for netlist in "$top_netlist" "$lane_netlist"; do
    [ -s "$netlist" ] || fail "missing netlist $netlist"
done
lane_instances=$(grep -cE '^ *pce_lane ' "$top_netlist")
[ "$lane_instances" -eq 4 ] || fail "the top netlist has $lane_instances lane instances, not 4"
grep -qE '^module pce_lane ' "$lane_netlist" || fail "$lane_netlist holds no module pce_lane"
rm -rf "$work"
mkdir -p "$work"
echo "netlists: $top_netlist, $lane_netlist"

# Cell models
# Cells are read from the typical Liberty, whose flops become plain registers. The kit's own cell
# models need timing checks to drive their delayed nets, which Verilator does not run. The clock
# gate has no function in the Liberty and comes from tb/scan.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -s "$cell_lib" ] || fail "missing $cell_lib"
TMPDIR=/tmp yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v" \
    > /dev/null 2>&1 || fail "cell models, see $work/models.log"
grep -q '^module sg13g2_slgcp_1' "$work/cells.v" && fail "the Liberty models hold a clock gate, which tb/scan also gives"

# the kit's behavioural SRAM models
sram=$kit/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in $(grep -hoE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$top_netlist" "$lane_netlist" | sort -u); do
    models+=("$sram/$macro.v")
done
for model in "${models[@]}"; do
    [ -s "$model" ] || fail "missing $model"
done

# Spare clock gates
# The white-box checks know the design's clock gates by their RTL names and fault any other, so the
# spare groups' gates run as a copy of the same model under a name of their own, which no watcher binds.
spare_gates=0
for netlist in "$top_netlist" "$lane_netlist"; do
    copy=$work/$(basename "$(dirname "$netlist")")_$(basename "$netlist")
    sed -E 's/^( *)sg13g2_slgcp_1( +spare_[A-Za-z0-9]+_[0-9]+ )/\1pce_spare_clock_gate\2/' "$netlist" > "$copy" \
        || fail "copy of $netlist"
    spare_gates=$((spare_gates + $(grep -cE '^ *pce_spare_clock_gate ' "$copy")))
    [ "$netlist" = "$top_netlist" ] && top_copy=$copy || lane_copy=$copy
done
sed -E 's/^module sg13g2_slgcp_1\b/module pce_spare_clock_gate/' tb/scan/sg13g2_slgcp_1.v > "$work/spare_clock_gate.v"
grep -q '^module pce_spare_clock_gate' "$work/spare_clock_gate.v" || fail "no clock gate model in tb/scan"
echo "spare clock gates: $spare_gates, left to the spare gate model"

# Bench
# The white-box checks of the memories and clock gates attach to cells that the netlists keep. The
# lane port checks are left out, because pce_whitebox_lanes.sv drives nets of the RTL's configuration
# loader, which the netlists have renamed.
start=$SECONDS
timeout $build_limit verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    -Wno-SPECIFYIGN --top-module pce_tb --Mdir "$work/obj" -o pce_tb \
    "${models[@]}" tb/scan/sg13g2_slgcp_1.v "$work/spare_clock_gate.v" "$work/cells.v" "$lane_copy" "$top_copy" \
    tb/pce_model.sv tb/pce_stimulus.sv tb/pce_scoreboard.sv tb/pce_tb.sv tb/pce_lane_result.sv \
    tb/pce_whitebox.sv tb/pce_whitebox_cells.sv > "$work/build.log" 2>&1
status=$?
built=$((SECONDS - start))
if [ $status -ne 0 ]; then
    tail -20 "$work/build.log"
    [ $status -eq 124 ] && fail "bench build timed out after $build_limit s"
    fail "bench build, exit status $status after $built s, see $work/build.log"
fi
echo "build ${built} s"

# run_one RUN: one run, its log in work, returns the exit status
# Registers and memories start from random values, as on silicon, with a fixed seed so that a
# failure repeats.
run_one() {
    local name=$1
    # shellcheck disable=SC2086
    timeout $run_limit "$work/obj/pce_tb" +test=$name +period_ns=$period +verilator+rand+reset+2 +verilator+seed+1 \
        > "$work/$(echo "$name" | sed 's/+//g; s/ /,/g').log" 2>&1
}

last_line() {
    grep -v '^- ' "$1" | tail -1
}

# Bad case: lane_result must fail on its trailer flags alone
if [ $bad -eq 1 ]; then
    start=$SECONDS
    run_one lane_result
    status=$?
    seconds=$((SECONDS - start))
    log=$work/lane_result.log
    last=$(last_line "$log")
    others=$(grep '^MISMATCH' "$log" | grep -cvF "$expected")
    if [ $status -eq 0 ] && [[ "$last" =~ ^BENCH\ FAIL\ lane_result:\ [0-9]+\ mismatches$ ]] && [ "$others" -eq 0 ] \
        && grep -q '^MISMATCH' "$log"; then
        grep -m 3 '^MISMATCH' "$log"
        echo "fail  lane_result  ${seconds} s  $last, as it must"
        exit 0
    fi
    [ "$last" = "BENCH PASS" ] && fail "lane_result passed on the top before the change ($seconds s)"
    fail "lane_result did not fail as expected (exit status $status, $others mismatches without \"$expected\", $seconds s): $last"
fi

# Runs
failed=0
total_start=$SECONDS
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/+//g; s/ /,/g')
    start=$SECONDS
    run_one "$run"
    status=$?
    seconds=$((SECONDS - start))
    log=$work/$name.log
    last=$(last_line "$log")
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        printf "pass  %-24s %5d s\n" "$name" "$seconds"
    else
        [ $status -eq 124 ] && last="timed out after $run_limit s"
        printf "FAIL  %-24s %5d s  exit status %d, %s\n" "$name" "$seconds" "$status" "$last"
        failed=$((failed + 1))
    fi
done
grep -h "^FIGURE" "$work/workload.log" 2>/dev/null
seconds=$((SECONDS - total_start))
echo "${#runs[@]} runs, $failed failed, build ${built} s, runs ${seconds} s"
if [ $failed -ne 0 ]; then
    echo "NETLIST BENCH FAIL"
    exit 1
fi
echo "NETLIST BENCH PASS"
