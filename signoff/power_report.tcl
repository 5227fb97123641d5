# Standard-cell power of the final layout at TT, from one simulated run's activity

source [file join [file dirname [info script]] power_setup.tcl]
load_power_run power_report POWER_REPORT
report_activity_annotation

report_power -digits 4 > $::env(POWER_REPORT)
report_power -digits 4
