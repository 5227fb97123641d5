# Layout constraints: functional clocks with scan_en and test_mode left free, at the 1.2288 GHz
# grade's period, which closes the 1.0625 GHz grade too (every budget is the same share of a
# longer period)

# Synthesis, placement and repair read this file. With the enables free, the shift paths are
# timed at the functional clock and get their hold repair, which closes shift mode as well.
set clk_dsp_period 813.8
set pclk_period 10000
source [file join [file dirname [info script]] ddc_clocks.sdc]
source [file join [file dirname [info script]] ddc_boundary.sdc]
source [file join [file dirname [info script]] ddc_ports.sdc]
