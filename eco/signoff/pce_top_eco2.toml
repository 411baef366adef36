include = "signoff/pce_top.limits.toml"
design = "design.json"

[files]
synth = "build/pce_top_eco2/1_synth.v"
def = "build/pce_top_eco2/12_final.def"
gds = "build/pce_top_eco2/12_final.gds"

# The top after the lane result check, made in metal from the released top's spare cells (eco/lane_result.tcl).
# The synthesized netlist is the released RTL synthesized again, for the equivalence check.
[frozen]
start = "build/pce_top/12_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change: every cell, fill included, keeps its master, place and orientation, and only the wires of the nets that the change file touches are routed again"

# Release 1.1 outline: 4,093.6 x 2,046.8 um, derived in the plan, section Floorplan
[[goal]]
figure = "die_area_um2"
max = 8378781

[[mode]]
name = "func"
sdc = ["constraints/pce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "pce_lane"
lef = "build/pce_lane_eco/views/pce_lane.lef"
gds = "build/pce_lane_eco/views/pce_lane.gds"
lib = { slow = "build/pce_lane_eco/views/pce_lane_slow.lib", typical = "build/pce_lane_eco/views/pce_lane_typ.lib", fast = "build/pce_lane_eco/views/pce_lane_fast.lib" }
report = "build/signoff/pce_lane_eco/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# White-box checks of the bench (the verification notes, section White-box checks), which reach inside the design
# and so run as a second bench. The run lane_result forces the lanes' result ports, which the mutant check's
# flattened design does not have, so it runs in tb/run.sh and on the netlists (scripts/netlist_bench.sh) instead.
[[extra_bench]]
top = "pce_tb"
files = ["tb/pce_model.sv", "tb/pce_stimulus.sv", "tb/pce_scoreboard.sv", "tb/pce_tb.sv", "tb/pce_whitebox.sv", "tb/pce_whitebox_cells.sv"]
inc = ["tb"]
plusargs = ["+test=workload", "+test=config", "+test=dark", "+test=gain", "+test=errors", "+test=ready", "+test=overflow", "+test=settings", "+test=gaps", "+test=reset", "+test=random +seed=1", "+test=random +seed=2", "+test=spare_tail"]
