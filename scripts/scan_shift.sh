#!/usr/bin/env bash
# Scan shift simulation of the final netlists; --bad runs the kept case with one chain cut
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
top_netlist=${1:-build/pce_top/12_final.v}
lane_netlist=${2:-build/pce_lane/12_final.v}
work=${SCAN_SHIFT_BUILD:-build/vscripts/scan}
[ $bad -eq 1 ] && work=${work}_bad
limit=1000
window=2048

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

for tool in yosys iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for netlist in "$top_netlist" "$lane_netlist"; do
    [ -s "$netlist" ] || fail "missing netlist $netlist"
done
rm -rf "$work"
mkdir -p "$work"

# Bad case: a copy of the top netlist with one chain cut
if [ $bad -eq 1 ]; then
    python3 tests/cases/scan_shift/cut_chain.py "$top_netlist" "$work/top_cut.v" > "$work/cut.log" 2>&1 \
        || { cat "$work/cut.log"; fail "could not cut a chain"; }
    cat "$work/cut.log"
    top_netlist=$work/top_cut.v
fi

# Registers in the netlists
count_cells() {
    grep -cE "^ *$1 " "$2"
}
registers_pattern='sg13g2_(dfrbpq?|dlhr?q?|dllrq?|sdfbbp|sdfrbpq?)_[0-9]+'
lane_instances=$(count_cells pce_lane "$top_netlist")
top_registers=$(count_cells "$registers_pattern" "$top_netlist")
lane_registers=$(count_cells "$registers_pattern" "$lane_netlist")
registers=$((top_registers + lane_instances * lane_registers))
echo "netlists: $top_netlist ($top_registers registers, $lane_instances lanes), $lane_netlist ($lane_registers registers)"
[ "$lane_instances" -eq 4 ] || fail "the top netlist has $lane_instances lane instances, not 4"

# Cell models
# Cells are read from the typical Liberty, whose flops become non-blocking registers, but the clock
# gate is left out and comes from tb/scan. The SRAMs are port stubs with open outputs, since they hold
# no scan flops and their outputs reach only functional data inputs.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -s "$cell_lib" ] || fail "missing $cell_lib"
macros=$(grep -hoE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$top_netlist" "$lane_netlist" | sort -u)
macro_libs=""
for macro in $macros; do
    lib=$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
    [ -s "$lib" ] || fail "missing $lib"
    macro_libs="$macro_libs $lib"
done
TMPDIR=/tmp yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v" \
    > /dev/null 2>&1 || fail "cell models, see $work/models.log"
if [ -n "$macro_libs" ]; then
    TMPDIR=/tmp yosys -q -l "$work/stubs.log" -p "read_liberty -lib $macro_libs; write_verilog -blackboxes -noattr $work/macros.v" \
        > /dev/null 2>&1 || fail "macro stubs, see $work/stubs.log"
else
    : > "$work/macros.v"
fi

# Simulation
start=$SECONDS
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -P scan_shift_tb.LIMIT=$limit -P scan_shift_tb.WINDOW=$window \
    tb/scan/scan_shift_tb.sv tb/scan/sg13g2_slgcp_1.v "$work/cells.v" "$work/macros.v" \
    "$lane_netlist" "$top_netlist" > "$work/compile.log" 2>&1 \
    || { grep -v -i warning "$work/compile.log" | head -20; fail "compile, see $work/compile.log"; }
compiled=$((SECONDS - start))
timeout 1800 vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1
status=$?
simulated=$((SECONDS - start - compiled))
grep -E '^(chain|shifted|SCAN)' "$work/sim.log"
echo "compile ${compiled} s, simulation ${simulated} s"
[ $status -eq 0 ] || fail "simulator exit status $status, see $work/sim.log"

# Results
chains=$(grep -c '^chain ' "$work/sim.log")
[ "$chains" -eq 20 ] || fail "$chains chain lines in $work/sim.log, expected 20"
total=$(awk '/^chain / { for (i = 1; i < NF; i++) if ($i == "length") sum += $(i + 1) } END { print sum + 0 }' "$work/sim.log")
over=$(awk -v limit=$limit '/^chain / { for (i = 1; i < NF; i++) if ($i == "length" && $(i + 1) >= limit) n++ } END { print n + 0 }' "$work/sim.log")
verdict=0
grep -q '^SCAN SHIFT PASS$' "$work/sim.log" || verdict=1
[ "$over" -eq 0 ] || { echo "$over chains at or over $limit flops"; verdict=1; }
if [ "$total" -ne "$registers" ]; then
    echo "chains hold $total flops, the netlists have $registers"
    verdict=1
fi

if [ $bad -eq 1 ]; then
    if [ $verdict -eq 0 ]; then
        echo "SCAN SHIFT FAIL: the cut chain passed"
        exit 1
    fi
    echo "scan shift failed on the cut chain, as it must"
    exit 0
fi
if [ $verdict -ne 0 ]; then
    echo "SCAN SHIFT FAIL"
    exit 1
fi
echo "SCAN SHIFT PASS: 20 chains, $total flops"
