# Release 1.1: STATUS.SATURATED added by a functional ECO on the released routed layout
include = ["signoff/ddc.limits.toml", "signoff/ddc_common.toml"]
design = "build/eco/design.json"

[vars]
flow = "flow"

[files]
synth = "build/eco/synth/ddc.v"
def = "build/eco/$flow/8_eco.def"
gds = "build/eco/$flow/8_eco.gds"

# Planted faults, in the release 1.1 sources

# SATURATED set by a clip of I only
[[fault]]
patch = "tests/cases/fault_saturated_i_only.patch"
fails = "bench:run/test=saturation"

# SATURATED set by samples that are discarded
[[fault]]
patch = "tests/cases/fault_saturated_discarded.patch"
fails = "bench:run/test=saturation"

# A STATUS write of 1 wins over a clip in the same cycle
[[fault]]
patch = "tests/cases/fault_saturated_clear_wins.patch"
fails = "bench:run/test=saturation"

# The released layout is the start. The new registers and gates of the patch, and the gates
# that it leaves without a load, are the only cells allowed to differ.
[frozen]
start = "build/flow/ddc/7_eco.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # New registers of STATUS.SATURATED: clock sinks added to existing leaves of the tree
    "g_carrier[0].u_carrier.u_round_sat.out_saturated$_DFF_P_",
    "g_carrier[0].u_carrier.u_slot_buffer.evt_saturated$_DFF_P_",
    "g_carrier[1].u_carrier.u_round_sat.out_saturated$_DFF_P_",
    "g_carrier[1].u_carrier.u_slot_buffer.evt_saturated$_DFF_P_",
    "g_carrier[2].u_carrier.u_round_sat.out_saturated$_DFF_P_",
    "g_carrier[2].u_carrier.u_slot_buffer.evt_saturated$_DFF_P_",
    "g_carrier[3].u_carrier.u_round_sat.out_saturated$_DFF_P_",
    "g_carrier[3].u_carrier.u_slot_buffer.evt_saturated$_DFF_P_",
    "u_regs.status[0][3]$_DFF_P_",
    "u_regs.status[1][3]$_DFF_P_",
    "u_regs.status[2][3]$_DFF_P_",
    "u_regs.status[3][3]$_DFF_P_",
    # Gates of the old STATUS and ID read data that the patch leaves without a load, removed
    "_082220_",  # AO32x1_ASAP7_75t_R
    "_082219_",  # AO332x1_ASAP7_75t_R
    "_092187_",  # OAI22x1_ASAP7_75t_R
    "_092186_",  # AND4x1_ASAP7_75t_R
    "_092096_",  # OA332x1_ASAP7_75t_R
    "_092088_",  # OA332x1_ASAP7_75t_R
    "_092136_",  # OA332x1_ASAP7_75t_R
    "_092110_",  # OA332x1_ASAP7_75t_R
]
reason = "release 1.1 is a functional ECO on the release 1.0 layout"

# ECO targets: no released cell moves, and the patch adds at most 1% of the released 57,328 cells
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 573
