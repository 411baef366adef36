include = "signoff/pce_lane.limits.toml"
design = "designs/pce_lane.json"

[files]
synth = "build/pce_lane/1_synth.v"
def = "build/pce_lane/final/pce_lane.def"
gds = "build/pce_lane/final/pce_lane.gds"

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
