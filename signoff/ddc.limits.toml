# DDC sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for static IR drop
[power]
macro_mw.fakeram_256x64 = 1.5

# Functional clocks
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.941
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

# Link, west edge
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

# AXI4-Stream, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Frame strobe, north edge
[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 0.424]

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

# Outline fixed at RTL freeze: 54% starting utilization of the frozen scan
# netlist on a 1.6:1 core, long side north-south (die 133.056 x 210.33 um)
[[goal]]
figure = "die_area_um2"
min = 27985
max = 27986
