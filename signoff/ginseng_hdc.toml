include = "signoff/ginseng_hdc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ginseng_hdc.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; scan_out is tied low in the RTL"
