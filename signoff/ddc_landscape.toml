# Sign-off of the landscape derivative: the base design's RTL, eight fakeram_256x64 and
# constraints in a landscape slot, at the 1.0625 GHz grade only. Its function is the base
# design's, so it plants no faults of its own; the base design's planted faults run in ddc.toml.
include = ["signoff/ddc_landscape.limits.toml", "signoff/ddc_common.toml"]
design = "design.json"

[files]
synth = "build/synth_landscape/ddc.v"
def = "build/flow/ddc_landscape/7_eco.def"
gds = "build/flow/ddc_landscape/7_eco.gds"

[[macro]]
name = "fakeram_256x64"

# Modes of the 1.0625 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/ddc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddc_shift.sdc"]
