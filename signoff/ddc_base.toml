# The base design's netlist, layout and SRAM, signed off at both speed grades (ddc.toml and
# ddc_fast.toml): one layout serves both
[files]
synth = "build/synth/ddc.v"
def = "build/flow/ddc/7_eco.def"
gds = "build/flow/ddc/7_eco.gds"

[[macro]]
name = "fakeram_256x64"
