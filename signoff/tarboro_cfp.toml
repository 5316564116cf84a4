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

# scan ports in functional mode, at the core budgets (chains 0 to 7) and the APB budget (chain 8)
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
