# Timing views: functional clocks and port budgets, without the boundary file, at the period that
# the grade's views file sets (clk_dsp_period, in ps)

# The timing model counts a clock port's driving cell into every arc, so the views are written
# without set_driving_cell, and their tables carry the load. The enables are left free, as in the
# layout constraints, so the scan ports keep their arcs.
set pclk_period 10000
source [file join [file dirname [info script]] ddc_clocks.sdc]
source [file join [file dirname [info script]] ddc_ports.sdc]
