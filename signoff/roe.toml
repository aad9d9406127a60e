include = "signoff/roe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/roe.v"
def = "build/flow/final/roe.def"
gds = "build/flow/final/roe.gds"

[[mode]]
name = "func"
sdc = ["constraints/roe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roe_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the outputs low"

[power]
workload = "test=workload"

[decks]
extra_rules = false
