# Tarboro-CFP, flat block
include = "signoff/tarboro_cfp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/tarboro_cfp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/tarboro_cfp/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/tarboro_cfp/eco/6_final.gds"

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

# commands before and after a core reset, an abandoned read-out, pixels of an earlier acquisition, an ensemble
# during the pixel clear (make fault-bench)
[[extra_bench]]
top = "tarboro_cfp_faults_tb"
files = ["tb/tarboro_cfp_faults_tb.sv"]
plusargs = ["+test=reset_command", "+test=abandoned_readout", "+test=stale_pixels", "+test=clear_frame",
            "+test=reset_release_command"]
timescale = "1ns/1ps"

# power over the sustained stream of the workload run, from its first word to its last (make power-window)
[power]
from_ns = 2070.0
to_ns = 206875.0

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

# registers are at most 16 bits wide, and the ID reads 0 in these upper bits
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]",
         "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits that no register drives and that are 0 in the ID value 0x43465031"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the byte address bits select nothing"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_apb_core_reset.stage1", "u_apb_core_reset.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer on clk for the core and on apb_clk for the APB side's command hold"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer on apb_clk"

# register handshake between apb_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.u_core_registers.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-stage cfp_sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_core_registers.command_ready"]
reason = "the core's command baseline, a level that changes only at a core reset and at the capture after it, through a two-stage cfp_sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_*"]
reason = "configuration snapshot loaded as a request starts and held until the acknowledge returns, captured on clk only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_core_registers.returned_*"]
reason = "status snapshot loaded on clk before the acknowledge rises, captured on apb_clk only when the synchronized acknowledge is seen"

# The extra rule set takes over 6 h on this die (its latch-up part did not end in signoff-1); a release over
# 10,000 cells leaves it out too. Its parts that ended in signoff-1 had no item.
[decks]
extra_rules = false
