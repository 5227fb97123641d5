# Sign-off of the 1.2288 GHz grade (clk_dsp 813.8 ps, 40 x 30.72 MHz): the layout and files of the
# 1.0625 GHz grade, timed at the grade's constraints, simulated at its clock and measured there.
# The planted faults are the design's, not a grade's, and run in ddc.toml only.
include = ["signoff/ddc_fast.limits.toml", "signoff/ddc_common.toml", "signoff/ddc_base.toml"]
design = "design_fast.json"

# Modes of the 1.2288 GHz grade. Scan shift is the same 100 MHz test in both grades.
[[mode]]
name = "func"
sdc = ["constraints/ddc_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddc_shift.sdc"]
