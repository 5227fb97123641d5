# ddc_landscape clock trees: the base design's

source [file join [file dirname [info script]] .. ddc clock.tcl]
