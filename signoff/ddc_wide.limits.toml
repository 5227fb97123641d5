# DDC sign-off limits of the wide-memory derivative, from the specification.
# Four 256x128 SRAMs, one per carrier, in place of eight 256x64. Function,
# ports, pins, outline and the 1.0625 GHz grade are those of the base design.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for static IR drop: one 256x128 macro moves the data of
# two 256x64 macros at 1.5 mW each, so the block's SRAM total stays 12 mW
[power]
macro_mw.fakeram_256x128 = 3.0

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

# The base design's frozen outline, so that the derivative drops into the
# same place on the chip (die 133.056 x 210.33 um)
[[goal]]
figure = "die_area_um2"
min = 27985
max = 27986
