include = "signoff/titanite_bti.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/titanite_bti/synth/titanite_bti.v"
def = "build/titanite_bti/final/titanite_bti.def"
gds = "build/titanite_bti/final/titanite_bti.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
