# DDC sign-off limits of the 1.2288 GHz speed grade, from the specification.
# The layout, outline and pins are those of the 1.0625 GHz grade; the port
# budgets keep their shares of the period.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for static IR drop: 1.5 mW at 1.0625 GHz, scaled to 1.2288 GHz
[power]
macro_mw.fakeram_256x64 = 1.74

# Functional clocks, clk_dsp at 40 x 30.72 MHz
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk_dsp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Link, west edge: 65% of the period
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.529]
output_ns = [0.0, 0.529]

# AXI4-Stream, east edge: 40%
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.326]

# Frame strobe, north edge: 45%
[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 0.367]

# APB, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained output rate at four carriers decimating by 8
[[goal]]
figure = "bench_output_msps"
min = 491.52

# The 1.0625 GHz grade's frozen outline (die 133.056 x 210.33 um)
[[goal]]
figure = "die_area_um2"
min = 27985
max = 27986
