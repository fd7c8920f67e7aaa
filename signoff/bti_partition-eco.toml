include = ["signoff/bti_partition.limits.toml", "signoff/decks-$decks.toml", "signoff/bti_partition.common.toml"]

# Variants: the DRC rule set, and the build folder of the metal-only change
[vars]
decks = "main"
eco_build = "build/bti_partition-eco"

# The change alters no RTL, so the released synthesis netlist stays the reference.
[files]
synth = "build/bti_partition/synth/bti_partition.v"
def = "$eco_build/final/bti_partition.def"
gds = "$eco_build/final/bti_partition.gds"

[frozen]
start = "build/bti_partition/final/bti_partition.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree", "logic"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change rewires spares on Metal1 to Metal5 and their vias, and the supply straps above them stay as released"
