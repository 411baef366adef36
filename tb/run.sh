#!/bin/bash
# Build the bench with the given RTL files and run every bench run
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench2/run}
period=${PERIOD_NS:-8.695}
if [ $# -eq 0 ]; then
    echo "usage: tb/run.sh RTL_FILES..." >&2
    exit 2
fi

runs=(
    "+test=workload"
    "+test=config"
    "+test=dark"
    "+test=gain"
    "+test=errors"
    "+test=ready"
    "+test=overflow"
    "+test=settings"
    "+test=gaps"
    "+test=reset"
    "+test=random +seed=1"
    "+test=random +seed=2"
    "+test=random +seed=18"
    "+test=spare_tail"
    "+test=lane_result"
    "+test=fifo_stall"
    "+test=fifo_drain"
    "+test=align_shrink"
)

# Runs of the white-box checks alone. They force accesses onto the lane ports, which the
# sign-off bench must not reach, so its list has only the runs above.
whitebox_runs=(
    "+test=frame_access"
)

# Runs that fail on the released RTL, kept as listed misses (verification notes, section
# Known misses), each with the text that all its mismatches hold. A run that fails so is
# reported as a miss, and one that passes is reported so that the list is brought up to
# date. A run that fails in any other way, or cannot run, fails the script.
known_misses=(
)

# the kit's behavioural SRAM models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)

mkdir -p "$build"

# Behavioural clock gate cell: the kit's model needs timing checks to drive its delayed nets.
cat > "$build/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg enable;
    always @(*) if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
CELL

cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
    --top-module pce_tb --Mdir "$build/obj" -o pce_tb \
    "${models[@]}" "$build/sg13g2_slgcp_1.v" "$@" tb/pce_model.sv tb/pce_stimulus.sv tb/pce_scoreboard.sv tb/pce_tb.sv tb/pce_lane_result.sv \
    tb/pce_whitebox.sv tb/pce_whitebox_cells.sv tb/pce_whitebox_lanes.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -30 "$build/build.log"
    echo "bench build failed"
    exit 1
fi

# run_one PLUSARGS: one run, counted in failed
run_one() {
    local name start status seconds last
    name=$(echo "$1" | sed 's/+//g; s/ /,/g')
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/pce_tb" $1 +period_ns=$period > "$build/$name.log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$build/$name.log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/$name.log"; then
        printf "pass  %-24s %6.2f s\n" "$name" "$seconds"
    else
        printf "FAIL  %-24s %6.2f s  %s\n" "$name" "$seconds" "$last"
        failed=$((failed + 1))
    fi
}

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
    run_one "$run"
done
seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
grep -h "^FIGURE" "$build/test=workload.log" 2>/dev/null
printf "%d runs, %d failed, %.1f s\n" "${#runs[@]}" "$failed" "$seconds"

bench_failed=$failed
failed=0
total_start=$(date +%s.%N)
for run in "${whitebox_runs[@]}"; do
    run_one "$run"
done
seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "%d white-box runs, %d failed, %.1f s\n" "${#whitebox_runs[@]}" "$failed" "$seconds"

for entry in "${known_misses[@]}"; do
    run=${entry%%|*}
    expected=${entry#*|}
    name=$(echo "$run" | sed 's/+//g; s/ /,/g')
    # shellcheck disable=SC2086
    "$build/obj/pce_tb" $run +period_ns=$period > "$build/$name.log" 2>&1
    last=$(grep -v '^- ' "$build/$name.log" | tail -1)
    others=$(grep '^MISMATCH' "$build/$name.log" | grep -cvF "$expected")
    if [[ "$last" =~ ^BENCH\ FAIL\ .*:\ [0-9]+\ mismatches$ ]] && [ "$others" -eq 0 ] \
        && grep -q '^MISMATCH' "$build/$name.log"; then
        printf "miss  %-24s listed miss: %s\n" "$name" "$last"
    elif [ "$last" = "BENCH PASS" ]; then
        printf "pass  %-24s a listed miss passed: bring the list up to date\n" "$name"
    else
        printf "FAIL  %-24s not as listed (%s mismatches without \"%s\"): %s\n" "$name" "$others" "$expected" "$last"
        failed=$((failed + 1))
    fi
done
[ $bench_failed -eq 0 ] && [ $failed -eq 0 ]
