include = ["signoff/bti_partition.limits.toml", "signoff/decks-$decks.toml", "signoff/bti_partition.common.toml"]

# Variant: the DRC rule set
[vars]
decks = "main"

[files]
synth = "build/bti_partition/synth/bti_partition.v"
def = "build/bti_partition/final/bti_partition.def"
gds = "build/bti_partition/final/bti_partition.gds"
