# Functional mode of the 1.2288 GHz grade (clk_dsp 813.8 ps, 40 x 30.72 MHz)

set clk_dsp_period 813.8
source [file join [file dirname [info script]] ddc_func_common.sdc]
