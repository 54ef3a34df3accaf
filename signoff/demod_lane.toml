include = "signoff/demod_lane.limits.toml"
design = "designs/demod_lane.json"

[files]
synth = "build/demod_lane/1_synth.v"
odb = "build/demod_lane/final.odb"
gds = "build/demod_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/demod_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/demod_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
