# Sign-off of the 1.0625 GHz grade (clk_dsp 941 ps). The planted faults are the design's, not a
# grade's, and run here only; ddc_fast.toml signs off the same layout at 1.2288 GHz.
include = ["signoff/ddc.limits.toml", "signoff/ddc_common.toml", "signoff/ddc_base.toml"]
design = "design.json"

# Modes of the 1.0625 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/ddc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddc_shift.sdc"]


# Planted faults

# One release per strobe cannot carry the rate
[[fault]]
patch = "tests/cases/fault_single_release.patch"
fails = "bench:run/test=workload"

# The throughput figure could not fail
[[fault]]
patch = "tests/cases/fault_slow_port.patch"
fails = "bench:run/test=workload"

# The release latency did not fit 5 cycles
[[fault]]
patch = "tests/cases/fault_late_first_beat.patch"
fails = "bench:run/test=release"

# A reset of one side broke the bridge's toggle pair
[[fault]]
patch = "tests/cases/fault_reset_answer_okay.patch"
fails = "bench:run/test=resets"

# Disabling a carrier in mid-slot cut the slot short
[[fault]]
patch = "tests/cases/fault_disable_cuts_slot.patch"
fails = "bench:run/test=enable"

# The APB slave could complete a transfer while its own reset was being released
[[fault]]
patch = "tests/cases/fault_apb_setup_only.patch"
fails = "bench:run/test=resets"

# A clk_dsp reset that clears the request synchronizer replays a held write
[[fault]]
patch = "tests/cases/fault_request_sync_reset.patch"
fails = "bench:run/test=resets"

# RELEASE_OFFSET above SLOT_PERIOD + 2 doubles a slot
[[fault]]
patch = "tests/cases/fault_offset_above_period.patch"
fails = "bench:run/test=registers"

# A re-enable while the old slot is still being read
[[fault]]
patch = "tests/cases/fault_enable_bank_reset.patch"
fails = "bench:run/test=enable"

# Partly overlapping resets replay the held write
[[fault]]
patch = "tests/cases/fault_overlap_replay.patch"
fails = "bench:run/test=resets"

# Whole-slot arbitration makes a short period LATE
[[fault]]
patch = "tests/cases/fault_short_period.patch"
fails = "bench:run/test=registers"

# Offsets 0 and 1 need a release before the strobe reaches the carrier
[[fault]]
patch = "tests/cases/fault_small_offset.patch"
fails = "bench:run/test=registers"

# A strobe between the RELEASE_OFFSET and SLOT_PERIOD writes takes a mixed pair
[[fault]]
patch = "tests/cases/fault_offset_not_held.patch"
fails = "bench:run/test=release"

# A carrier enabled long before its first strobe sends old samples
[[fault]]
patch = "tests/cases/fault_early_samples.patch"
fails = "bench:run/test=enable"

# STATUS.SATURATED, from release 1.1, in its release 1.3 form

# The 1.1 rule kept: a clipped second sample of a dropped pair sets SATURATED
[[fault]]
patch = "tests/cases/fault_saturated_dropped_pair.patch"
fails = "bench:run/test=saturation"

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
