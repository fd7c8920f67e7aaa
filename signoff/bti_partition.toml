include = "signoff/bti_partition.limits.toml"
design = "designs/bti_partition.json"
patience = 2

[files]
synth = "build/bti_partition/synth/bti_partition.v"
def = "build/bti_partition/final/bti_partition.def"
gds = "build/bti_partition/final/bti_partition.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
