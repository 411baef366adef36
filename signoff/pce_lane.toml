include = "signoff/pce_lane.limits.toml"
design = "designs/pce_lane.json"

[files]
synth = "build/pce_lane/1_synth.v"
def = "build/pce_lane/12_final.def"
gds = "build/pce_lane/12_final.gds"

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
files = ["rtl/pce_reset_sync.sv", "rtl/pce_top.sv", "rtl/top_align.sv", "rtl/top_cfg_decode.sv", "rtl/top_cfg_loader.sv", "rtl/top_crc32.sv", "rtl/top_err_ctrl.sv", "rtl/top_out_fifo.sv", "rtl/top_packer.sv", "tb/pce_model.sv", "tb/pce_stimulus.sv", "tb/pce_scoreboard.sv", "tb/pce_tb.sv", "tb/pce_whitebox.sv", "tb/pce_whitebox_cells.sv", "tb/pce_whitebox_lanes.sv"]
inc = ["tb"]
plusargs = ["+test=workload", "+test=config", "+test=dark", "+test=gain", "+test=errors", "+test=ready", "+test=overflow", "+test=settings", "+test=gaps", "+test=reset", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=18", "+test=spare_tail", "+test=fifo_stall", "+test=fifo_drain", "+test=align_shrink", "+test=frame_access"]
