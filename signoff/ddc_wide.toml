# Sign-off of the wide-memory derivative: one fakeram_256x128 per carrier in place of two
# fakeram_256x64, at the 1.0625 GHz grade only. Ports, pins, outline and constraints are the base
# design's. Its planted faults are the slot buffer's, planted again in its own slot buffer, and
# one for each hazard of the shared SRAM port; the other faults are the base design's and run in
# ddc.toml.
include = ["signoff/ddc_wide.limits.toml", "signoff/ddc_common.toml"]
design = "design_wide.json"

[files]
synth = "build/synth_wide/ddc.v"
def = "build/flow/ddc_wide/7_eco.def"
gds = "build/flow/ddc_wide/7_eco.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/ddc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddc_shift.sdc"]


# Planted faults of the slot buffer

# One release per strobe cannot carry the rate
[[fault]]
patch = "tests/cases/fault_wide_single_release.patch"
fails = "bench:run/test=workload"

# The release latency did not fit 5 cycles
[[fault]]
patch = "tests/cases/fault_wide_late_first_beat.patch"
fails = "bench:run/test=release"

# Disabling a carrier in mid-slot cut the slot short
[[fault]]
patch = "tests/cases/fault_wide_disable_cuts_slot.patch"
fails = "bench:run/test=enable"

# A re-enable while the old slot is still being read
[[fault]]
patch = "tests/cases/fault_wide_enable_bank_reset.patch"
fails = "bench:run/test=enable"

# A carrier enabled long before its first strobe sends old samples
[[fault]]
patch = "tests/cases/fault_wide_early_samples.patch"
fails = "bench:run/test=enable"

# SATURATED set by samples that are discarded
[[fault]]
patch = "tests/cases/fault_wide_saturated_discarded.patch"
fails = "bench:run/test=saturation"


# Hazards of the shared SRAM port

# A pair's write goes ahead of a read
[[fault]]
patch = "tests/cases/fault_wide_write_first.patch"
fails = "bench:run/test=workload"

# The second pair comes from the wrong half of the word
[[fault]]
patch = "tests/cases/fault_wide_second_pair.patch"
fails = "bench:run/test=datapath"

# A read of the word whose write still waits takes the old word. The locked bench may never
# reach this case, so the port comparison's directed set is its test.
[[fault]]
patch = "tests/cases/fault_wide_last_pair_read.patch"
command = "make port-compare-cases"
says = "first difference"
