#!/usr/bin/env bash
# Equivalence of a placed netlist (DEF) against the RTL: equiv.sh BLOCK DEF WORKDIR RTL_FILES...
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below.
set -euo pipefail
block=$1
def=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
rtl=()
for file in "$@"; do rtl+=("$(realpath "$file")"); done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros=$(grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*' "${rtl[@]}" | sort -u)
libs=(--lib "$cell_lib")
lib_list="'$cell_lib'"
lefs="read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
for macro in $macros; do
    libs+=(--lib "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
    lib_list="$lib_list, '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
    lefs="$lefs
read_lef $kit/sg13g2_sram/lef/$macro.lef"
done

rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Netlist of the placed design, with the scan outputs taken off
cat > write_netlist.tcl <<TCL
$lefs
read_def $def
write_verilog in/net_full.v
TCL
openroad -no_init -exit write_netlist.tcl > write_netlist.log 2>&1
sed -e 's/^ output \[\([0-9]*\):0\] scan_out;/ wire [\1:0] scan_out;/' in/net_full.v \
    | perl -0pe 's/,\s*\n\s*scan_out\);/);/' > in/net.v

# Reference from the RTL, scan outputs removed because only the netlist has chains
gatesyn ref --top "$block" "${libs[@]}" --remove-port scan_out --findings in/findings.txt -o in/ref.v "${rtl[@]}" \
    > ref.log 2>&1

cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$block'
verilog_design2_top: '$block'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: 900
YAML

# Only exit 0 is a pass; 2 (no answer) is a failure too
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h 'Verdict' run.log | tail -1
exit $status
