# Layout constraints of ddc_landscape: functional clocks with scan_en and test_mode left free, at the
# 1.0625 GHz grade's period, the only grade that the derivative is built for

set clk_dsp_period 941
set pclk_period 10000
source [file join [file dirname [info script]] ddc_clocks.sdc]
source [file join [file dirname [info script]] ddc_boundary.sdc]
source [file join [file dirname [info script]] ddc_ports.sdc]
