# Release 1.3: SATURATED masked by OVERFLOW of the same cycle and REVISION 3, a metal-only ECO
# on the spare cells of the release 1.2 layout
include = ["signoff/ddc.limits.toml", "signoff/ddc_common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/ddc.v"
def = "build/eco/flow/8_eco.def"
gds = "build/eco/flow/8_eco.gds"

# Planted faults, in the ECO's patched copy of the sources. The released rtl/ holds the 1.1
# rule, so a fault there would never reach this bench.

# The 1.1 rule kept: a clipped second sample of a dropped pair sets SATURATED
[[fault]]
patch = "tests/cases/eco_fault_saturated_dropped_pair.patch"
fails = "bench:run/test=saturation"

# SATURATED set by a clip of I only
[[fault]]
patch = "tests/cases/eco_fault_saturated_i_only.patch"
fails = "bench:run/test=saturation"

# SATURATED set by samples that are discarded
[[fault]]
patch = "tests/cases/eco_fault_saturated_discarded.patch"
fails = "bench:run/test=saturation"

# A STATUS write of 1 wins over a clip in the same cycle
[[fault]]
patch = "tests/cases/eco_fault_saturated_clear_wins.patch"
fails = "bench:run/test=saturation"

# The release 1.2 layout is the start. Only wires and vias may differ: every cell, fill and taps
# included, stays where it was, and no spare flop is used, so the clock tree is kept whole.
[frozen]
start = "build/flow/ddc/7_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "release 1.3 is a metal-only ECO on the release 1.2 layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO stage routes 25 nets again (build/eco/flow/8_eco_rerouted.txt): the nets of the nine
# spares, the pins moved to them and the six tie nets that they left
[[goal]]
figure = "nets_rerouted"
max = 25
