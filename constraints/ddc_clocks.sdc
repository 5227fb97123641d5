# Clocks and crossings in ps, with the periods set by the mode file

# Data path clock
create_clock -name clk_dsp -period $clk_dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup 28 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# APB clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM (fakeram_256x64, or fakeram_256x128 in ddc_wide) has a typical view only, so it is
# timed at every corner with twice the cell derate. Each design loads its own SRAM view alone.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Crossings
# The clocks are asynchronous. Every path between them ends in a ddc_sync first stage or is a
# held word that a synchronized toggle qualifies. The bound keeps the held words and the toggle
# within one clk_dsp cycle of each other, well inside the two synchronizer stages that the toggle
# waits. Hold has no meaning between unrelated clocks.
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_dsp]
set_max_delay $clk_dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks pclk]
