# ddc_landscape ECO edits: the base design's

source [file join [file dirname [info script]] .. ddc eco.tcl]
