# DDC sign-off limits of the landscape derivative, from the specification.
# The base design's function, netlist, memories and 1.0625 GHz grade in
# another outline: a landscape slot, long side east-west.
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

# Outline of the landscape slot: die 200.988 x 127.17 um, long side east-west;
# with the base design's margins the core is 196.668 x 122.85 um (1.601:1),
# about 60% starting utilization of the base design's scan netlist
[[goal]]
figure = "die_area_um2"
min = 25559
max = 25560
