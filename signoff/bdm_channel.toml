include = "signoff/bdm_channel.limits.toml"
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
