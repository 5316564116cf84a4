# Tarboro-CFP, flat block
include = "signoff/tarboro_cfp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/tarboro_cfp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/tarboro_cfp/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/tarboro_cfp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tarboro_cfp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarboro_cfp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching happen in the flow, after synthesis"
