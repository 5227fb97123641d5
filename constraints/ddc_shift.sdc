# Scan shift mode

# The tester runs both clocks at 100 MHz.
set clk_dsp_period 10000
set pclk_period 10000
source [file join [file dirname [info script]] ddc_clocks.sdc]

# In shift the tester holds scan_en and test_mode high, so every flop takes SI and every
# clock gate is open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] ddc_boundary.sdc]
source [file join [file dirname [info script]] ddc_ports.sdc]
