include = "signoff/pce_lane.limits.toml"
design = "designs/pce_lane_eco.json"

[files]
synth = "build/pce_lane_eco/1_synth.v"
def = "build/pce_lane_eco/12_final.def"
gds = "build/pce_lane_eco/12_final.gds"

# ECO on the frozen routed lane. The start is the frozen lane's DEF, since the sign-off command
# reads databases of an older schema than the router writes.
[frozen]
start = "build/pce_lane/12_final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
reason = "the ECO adds a few cells to the routed lane and rewires their loads, so logic and netlist change, while the ports, pin shapes, outline, every placed cell and the clock tree stay as frozen"

[[mode]]
name = "func"
sdc = ["constraints/pce_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_lane.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset stage of its own, so test_mode has nothing to bypass inside it; the port keeps every lane's ports equal to the plan's list"

# Lane port budgets, derived in the plan, section Lane port budgets
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.3, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.3, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.75, 45.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# White-box checks of the bench (the verification notes, section White-box checks), which reach inside the design
# and so run as a second bench
[[extra_bench]]
top = "pce_tb"
files = ["build/pre_eco2/src/rtl/pce_reset_sync.sv", "build/pre_eco2/src/rtl/pce_top.sv", "build/pre_eco2/src/rtl/top_align.sv", "build/pre_eco2/src/rtl/top_cfg_decode.sv", "build/pre_eco2/src/rtl/top_cfg_loader.sv", "build/pre_eco2/src/rtl/top_crc32.sv", "build/pre_eco2/src/rtl/top_err_ctrl.sv", "build/pre_eco2/src/rtl/top_out_fifo.sv", "build/pre_eco2/src/rtl/top_packer.sv", "build/pre_eco2/src/tb/pce_model.sv", "build/pre_eco2/src/tb/pce_stimulus.sv", "build/pre_eco2/src/tb/pce_scoreboard.sv", "build/pre_eco2/src/tb/pce_tb.sv", "build/pre_eco2/src/tb/pce_whitebox.sv", "build/pre_eco2/src/tb/pce_whitebox_cells.sv", "build/pre_eco2/src/tb/pce_whitebox_lanes.sv"]
inc = ["build/pre_eco2/src/tb"]
plusargs = ["+test=workload", "+test=config", "+test=dark", "+test=gain", "+test=errors", "+test=ready", "+test=overflow", "+test=settings", "+test=gaps", "+test=reset", "+test=random +seed=1", "+test=random +seed=2", "+test=spare_tail", "+test=frame_access"]
