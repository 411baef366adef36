#!/usr/bin/env bash
# Writes bad sign-off runs of a lane and a top for the IR drop check into the folder given: make_case.sh FOLDER
set -euo pipefail
case_dir=$1
rm -rf "$case_dir"
mkdir -p "$case_dir/layout" "$case_dir/pce_lane/ir" "$case_dir/pce_top/ir" "$case_dir/pce_top/layout"

# Layouts that the runs record
for design in pce_top pce_lane; do
    printf 'VERSION 5.8 ;\nDESIGN %s ;\nEND DESIGN\n' "$design" > "$case_dir/layout/$design.def"
done

# report_json DESIGN VERDICT
report_json() {
    local def=$case_dir/layout/$1.def
    cat > "$case_dir/$1/report.json" <<JSON
{"name": "$1", "top": "$1", "verdict": "$2", "inputs": {"$def": "$(sha256sum "$def" | cut -d' ' -f1)"}}
JSON
}

# solver_log FILE NET SUPPLY WORST: the solver's summary of one net
solver_log() {
    cat > "$1" <<LOG
########## IR report #################
Net              : $2
Corner           : default
Total power      : 1.61e-02 W
Supply voltage   : $3 V
Worstcase voltage: 1.20e+00 V
Average voltage  : 1.20e+00 V
Average IR drop  : 1.00e-04 V
Worstcase IR drop: $4 V
Percentage drop  : 0.04 %
######################################
LOG
}

# The lane passed, with 0.5 mV of drop on VDD, but its VSS summary lost its figures
report_json pce_lane PASS
solver_log "$case_dir/pce_lane/ir/VDD.log" VDD 1.20e+00 5.00e-04
solver_log "$case_dir/pce_lane/ir/VSS.log" VSS 0.00e+00 5.00e-04
sed -i '/^Worstcase IR drop/d' "$case_dir/pce_lane/ir/VSS.log"

# The top's run is open, u_lane1's VDD pin sits 40 mV low, and the VSS voltages are missing
report_json pce_top OPEN
solver_log "$case_dir/pce_top/ir/VDD.log" VDD 1.20e+00 4.00e-02
solver_log "$case_dir/pce_top/ir/VSS.log" VSS 0.00e+00 6.00e-04
cat > "$case_dir/pce_top/layout/final.v" <<'CASE'
module pce_top (clk);
 input clk;
 pce_lane u_lane0 (.clk(clk));
 pce_lane u_lane1 (.clk(clk));
 pce_lane u_lane2 (.clk(clk));
 pce_lane u_lane3 (.clk(clk));
endmodule
CASE
cat > "$case_dir/pce_top/ir/VDD.voltage.csv" <<'CASE'
Instance,Terminal,Layer,X location,Y location,Voltage
u_lane0,VDD,Metal1,1098.0040,1902.7450,1.199776
u_lane0_4552,VDD,Metal1,637.2680,1519.6580,1.199895
u_lane1,VDD,Metal1,3367.9240,1902.7450,1.160000
u_lane2,VDD,Metal1,1098.0040,367.6540,1.199775
u_lane3,VDD,Metal1,3367.9240,367.6540,1.199775
CASE
