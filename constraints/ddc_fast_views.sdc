# Timing views of the 1.2288 GHz grade (clk_dsp 813.8 ps)

set clk_dsp_period 813.8
source [file join [file dirname [info script]] ddc_views_common.sdc]
