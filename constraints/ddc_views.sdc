# Timing views of the 1.0625 GHz grade (clk_dsp 941 ps)

set clk_dsp_period 941
source [file join [file dirname [info script]] ddc_views_common.sdc]
