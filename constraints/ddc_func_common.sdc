# Functional mode at the period that the grade's mode file sets (clk_dsp_period, in ps)

set pclk_period 10000
source [file join [file dirname [info script]] ddc_clocks.sdc]

# In functional operation scan_en and test_mode are tied low by the integrator, so every
# scan multiplexer selects D and every clock gate follows its enable.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] ddc_boundary.sdc]
source [file join [file dirname [info script]] ddc_ports.sdc]
