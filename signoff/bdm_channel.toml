include = ["signoff/bdm_channel.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/bdm_channel/synth/1_synth.v"
odb = "build/bdm_channel/final/6_final.odb"
gds = "build/bdm_channel/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func/bdm_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/bdm_channel.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and scan_mode low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.cfg_ack_q", "u_cfg_sync.cfg_req_q", "u_cfg_sync.copy_wanted_q", "u_cfg_sync.status_ack_q", "u_cfg_sync.status_req_q"]
reason = "request, acknowledge and copy-wanted levels of the four-phase configuration and status transfers, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg"]
to = ["u_cfg_sync.cfg_capture_q"]
reason = "the ring holds the configuration it sends from the request until the acknowledge, and the core captures it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.status_snapshot_q"]
to = ["u_cfg_sync.status_capture_q"]
reason = "the core holds its status snapshot from the request until the acknowledge, and the ring captures it on the synchronised request"

# COVERAGE
[[coverage.exclude]]
module = "bdm_cfg_sync"
text = ["default: begin"]
reason = "each receive state register has three named codes of four and every transition names one of them, so the default arm is never taken"

[[coverage.exclude]]
module = "bdm_ring"
text = ["default: begin"]
reason = "the reciprocal state has five named codes of eight and every transition names one of them, so its default arm is never taken"

[[coverage.exclude]]
module = "bdm_kalman"
text = ["OP_JMP: taken"]
reason = "the microprogram in the generated ROM has no JMP, and no input changes the ROM"

[[coverage.exclude]]
module = "bdm_kalman"
text = ["product_shift > 7'd63"]
reason = "every MUL of the microprogram has a shift of at most 23 and an exponent of at most 22, so sh + E[e] never reaches the clamp at 63"

[[coverage.exclude]]
module = "bdm_kalman"
text = ["rcp_exponent != '0"]
reason = "every RCP of the microprogram names an exponent register from E[1] to E[6], so the write to E[0] is never skipped"

# DRC DECKS
# The kit's main rules only, as a release of over 10,000 cells runs them.
# The extra rules took five hours on this die's GDS (run P6), where the main
# ones took under one; each run prints that they were left out.
[decks]
extra_rules = false

# POWER
# At most 73.0 mW in sign-off's power check, 20% under release 1.2's 91.41 mW.
[[goal]]
figure = "power_mw"
max = 73.0
